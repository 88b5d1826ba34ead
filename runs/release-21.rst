Run release-21: make release end to end, and the ECO route in a process per try
===============================================================================

``make release`` ran in a fresh clone of commit fa6a046 with an empty
build folder, at 8 threads a flow stage and ``-j 8`` a sign-off, the
two chains side by side, as the README gives it. The lock folder lay
beside the clone, so every sign-off compared the locked limits. The
block's chain ran to its end and passed; the derivative's chain stopped
in the first round of its ECO stage, and ``make release`` ended with
status 2 after 11,939 s.

Block chain
-----------

===========  ====================================  ================  =====================================
Run          Configuration                         Verdict           Figures
===========  ====================================  ================  =====================================
signoff-24   frozen design, ``--record``           SIGNOFF PASS, 28  setup +10.4/+139.5/+183.6 ps SS/TT/FF,
                                                                     hold +25.2/+14.1/+8.5 ps, 48.56 mW,
                                                                     IR 0.85%, 47,122 cells placed
signoff-25   frozen design, ``--release``          SIGNOFF PASS, 29  record 18 of 18
signoff-26   release 1.2's ECO, ``--record``       SIGNOFF PASS, 30  setup +12.3/+150.5/+193.1 ps,
                                                                     hold +23.8/+13.9/+8.9 ps, 48.56 mW,
                                                                     IR 0.85%, 47,116 cells: release
                                                                     1.2's figures to the last digit
signoff-27   release 1.2's ECO, ``--release``      SIGNOFF PASS, 31  record 18 of 18
===========  ====================================  ================  =====================================

Signoff-24 rewrote the block's rows of ``runs/signoff.csv`` in that
clone. The committed record keeps release-20's rows (signoff-17, -18
and -22), which the README's figures come from, since the derivative
has no newer recorded run; the next release run records all three
again before its release runs.

The ECO's recorded run compared the lock this time (30 checks, against
29 in release-20's signoff-18, which had no lock folder beside it).
Both syntheses equal release-20's byte for byte (block ``c9dd3b13``,
derivative ``2f30707a``). The frozen rebuild's figures differ from
release-20's (setup +10.4 against +11.4 ps at SS, 47,122 against 47,114
cells) from placement on, by the mirroring ties that run repeat-03
shows ``setarch -R`` does not remove. The ECO's views, own checks,
views checks and abstract comparison passed, and ``make
eco-own-faults`` caught all 15 floorplan and gate faults and the
reset, scan, spares, clocks, views and abstract faults.

Stage times, block: synthesis 68 s, floorplan and grid 37, placement
708, tree, scan and repair 103, global route 88, detailed route 866,
ECO 707 + 652, finish and GDS 14; release 1.2's ECO on its base 558.

Derivative chain
----------------

Synthesis (120 s), floorplan and grid (65 s), placement (2,103 s;
-25.5 ps and -454.7 ps TNS at SS and the same unit centroids as
four-place-02 and release-20), tree, scan and repair (266 s), global
route (236 s) and detailed route (1,620 s, 0 markers) ran. The first
ECO round then failed after 7,470 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21385.
   [INFO DRT-0199]   Number of violations = 1040.
       Completing 60% with 698 violations.
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.lane_fold_energy\[42\]_reg/SI does not have access point
   eco.tcl: 10374 more wires cleared within 16 sites
   [INFO DRT-0199]   Number of violations = 22964.
   ... 1893, 1307, 710, 698, 698, 698 ...
   eco.tcl: 698 DRC markers, routing again                 (20 iterations: 698)
   eco.tcl: 698 DRC markers, 474 nets cleared and routed again   (3639, 848, 786, 698 ...)
   eco.tcl: 698 DRC markers, 82799 nets cleared and routed again (18199, 2580, 1794, 731, 698 ...)
   Error: eco.tcl, 429 eco.tcl: 698 DRC markers remain after routing

The first router call of the round stopped in its third iteration on a
pin without access point, with 698 markers counted at that moment. The
retry in the same session cleared 10,374 more nets and routed, and
came down to exactly 698; every later call in the session began its
first iteration at 698 and ended there. The last report listed the
same 698 markers (25 cut spacing, 260 end-of-line keep-outs, 45
end-of-line spacings, 162 metal spacings, 161 shorts, 45 rechecks,
spread over the die on M1 to M4 and the vias up to V5) on the same nets and at the same
places as the report before the wires of all 82,799 signal nets were
cleared and routed again from their guides, which no real geometry
could do. The markers are the stopped call's, kept by the router in
the session. Run four-route-01's 142 markers, which stayed through 26
iterations after the same kind of stop, fit the same cause; release-20
stopped twice and ended with 0 markers, so a stop does not always
leave markers behind.

Fix
---

Each routing try of an ECO round now runs in a process of its own
(``flow/eco_route.tcl``). ``flow/eco.tcl`` repairs, places and routes
the round globally as before, then writes the database, the count of
nets routed again and the nets near the new, resized or moved cells at
each retry's halo (16, 64 and 256 sites, ``flow/eco_common.tcl``). A
try that stops on a pin without access point clears the next halo's
nets, writes the database for the next try and ends; make runs four
tries, of which those after a routed round end at once. The marker
passes stay as they were, within the try that routed. The same
applies to the closure's third round.

Runs of the fix on release-21's layouts
---------------------------------------

The fix ran in two further clones on release-21's own databases, from
each product's detailed route on, while nothing else of the flow
changed (8 threads; the two ran side by side, so their times are
longer than alone):

- Derivative (four-route-07): the first round's repair and global
  route (368 s, 23,628 nets to route again) and try 1 (1,456 s) stopped
  on the same pin as in release-21, after the same first iterations
  (21,385, then 1,040 markers). Try 2, in a new process with 10,374
  more nets cleared, went 22,272, 1,209, 609, 10, 1, 1, 0 and ended
  with 0 markers (1,647 s; 34,002 nets routed in the round).
- Block (route-11): both rounds routed in their first try with 0
  markers, 1,186 and 82 nets (round 1: 138 s repair and 725 s route,
  against 707 s for the round in one session in release-21; round 2:
  118 s and 575 s against 652 s). The repair read the same slacks as in
  release-21 after the second round (+10.4, +139.5, +183.6 ps of setup
  and +25.2, +14.1, +9.0 ps of hold at SS, TT and FF). Its sign-off
  (signoff-28, without ``--record``, no lock folder beside that clone)
  passed every check but drc and lvs, with slacks, clock, IR drop and
  power equal to signoff-24's to the last digit. Drc and lvs failed
  on the GDS: 1,037,162 wires and vias and 282,438 cells missing or
  misplaced, since the clone's ``klayout.lyt`` had been copied from
  release-21's build folder, which lies two levels higher, and its LEF
  paths count from the DEF's folder. With the file made again by the
  flow and the GDS streamed again, ``signoff run --only lvs,drc``
  (signoff-29) passed both (0 deck markers in the judged rules, 42 of
  208 windows). A build folder made by the flow writes its own file,
  so release and CI builds are not exposed to this.
- Derivative, second round: repair to +8.1 ps of setup at SS and
  +15.0 ps of hold at FF, 1,797 nets, routed clean in its first try
  (235 s and 914 s). The closure's third round repaired to +8.7 ps of
  setup at SS and +15.0 ps of hold at FF (204 s) and routed its 190
  nets clean in its first try; 5 nets crossed their own pin tabs and
  were routed again above M1 (716 s), none after. Finish, GDS and SPEF
  followed (about 50 s). Its sign-off (signoff-30, ``-j 14``, without
  ``--record``, no lock folder beside that clone, 700 s): SIGNOFF
  PASS, 29 checks. Setup +13.0/+121.4/+167.7 ps SS/TT/FF, hold
  +30.3/+19.6/+15.0 ps, shift setup +6.74 ns; port registers 34.6 ps
  from the mean 314.5 ps at SS (limit 44.4), clock slew 53.2 ps; 0
  router and 0 deck markers, LVS clean; IR 1.12% VDD, 0.84% VSS;
  89.90 mW; 83,364 cells placed, 449.9 mm of wire.

This shows the derivative's ECO and closure passing on one layout with
the fix, from release-21's detailed route; it is not ``make release``
end to end, which stays to be run on the commit with the fix.

A try in a process of its own spends about 2.5 minutes more than a
call in the round's session, on reading the database and pin access.

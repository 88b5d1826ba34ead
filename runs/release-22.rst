Run release-22: make release with the ECO route in a process per try
====================================================================

``make release`` ran in a fresh clone of commit 3869d01 with an empty
build folder, at 8 threads a flow stage and ``-j 8`` a sign-off, the
two chains side by side, the lock folder beside the clone (every
sign-off compared the locked limits). All five sign-offs that it
reached passed, the derivative's recorded one included. It then
stopped, after 14,975 s with status 2, in the derivative's views step:
the derivative's GDS and SPEF makes ran together and one lost the
synthesis stamp to the other:

.. code-block:: text

   SIGNOFF PASS cumbia_pre_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   make --no-print-directory four-views
   mv: cannot stat 'build/four_lane/flow/stamps/synth.hash.new': No such file or directory
   make[4]: *** [Makefile:71: build/four_lane/flow/stamps/synth.hash] Error 1

``make release`` gives the two chains two job slots. While both chains
ran, each chain's makes had one slot and ran their steps one after
another; once the block's chain had ended, the derivative's chain took
the free slot, and ``four-views``, whose prerequisites are the GDS and
the SPEF makes, ran them together. Both refresh the stamps of the
stages before them, and each writes a stamp through a temporary file
of the same name. Release-20 ran this part by hand and release-21
stopped before it, so neither met it.

Fix (commit 3780fc2): each chain's makes run with ``-j1``, and
``four-views``, ``own-faults`` and the two views fault targets, whose
prerequisites share a stamp or the fault folder, are ``.NOTPARALLEL``
also under a user's ``make -j``.

Block chain
-----------

===========  ====================================  ================  =====================================
Run          Configuration                         Verdict           Figures
===========  ====================================  ================  =====================================
signoff-31   frozen design, ``--record``           SIGNOFF PASS, 28  setup +13.4/+147.5/+191.6 ps SS/TT/FF,
                                                                     hold +24.6/+13.8/+9.0 ps, shift setup
                                                                     +6.78 ns, port skew 11.7 ps of mean
                                                                     249.1 ps, clock slew 24.6 ps, 0 router
                                                                     and 0 deck markers, IR 0.85%,
                                                                     48.56 mW, 43,964 cells synthesized,
                                                                     47,119 placed (771 s)
signoff-32   frozen design, ``--release``          SIGNOFF PASS, 29  record 18 of 18 (721 s)
signoff-33   release 1.2's ECO, ``--record``       SIGNOFF PASS, 30  setup +12.3/+150.5/+193.1 ps,
                                                                     hold +23.8/+13.9/+8.9 ps, port skew
                                                                     11.9 ps, IR 0.85%, 48.56 mW, 47,116
                                                                     cells: release 1.2's figures to the
                                                                     last digit (848 s)
signoff-34   release 1.2's ECO, ``--release``      SIGNOFF PASS, 31  record 18 of 18 (912 s)
===========  ====================================  ================  =====================================

The ECO's views, own checks, views checks and abstract comparison
passed, and ``make eco-own-faults`` caught every planted fault. The
frozen rebuild (route-12) differs from release-21's route-10 (+13.4
against +10.4 ps of setup at SS, 47,119 against 47,122 cells) from
placement on, by the mirroring ties of run repeat-03. Both of its ECO
rounds routed in their first try.

Stage times, block: synthesis 59 s, floorplan and grid 38, placement
605, units, gates and spares 12, tree, scan and repair 93, global route
88, detailed route 807, ECO rounds 100 + 502 and 119 + 538 (repair +
route), finish and GDS 13; release 1.2's ECO on its base 502.

Derivative chain
----------------

Synthesis (105 s, 75,282 cells, as release-20 and release-21),
floorplan and grid (55 s), placement (1,918 s: -25.5 ps and -454.7 ps
TNS at SS, the unit centroids of four-place-02 to the 0.1 um), units,
gates and spares (19 s), tree, scan and repair (246 s), global route
(218 s) and detailed route (1,528 s, 0 markers) ran, then the ECO
stage (four-route-08):

=====  ========  ===========  ==========================================
Round  Repair    Route        Result
=====  ========  ===========  ==========================================
1      309 s     6,010 s      tries 1 to 3 (1,274, 1,370, 1,578 s) each
                              stopped on ``g_lane[0].u_lane.lane_fold_
                              energy[42]_reg/SI`` without access point
                              (DRT-1231) in the second optimization
                              iteration, after clearing 10,423, 22,338
                              and 21,057 more nets; try 4 (1,788 s)
                              went 18,136, 1,464, 675, 8, 0 markers;
                              77,130 nets routed in the round
2      280 s     1,001 s      +7.2 ps setup at SS, +15.0 ps hold at FF
                              after repair; 2,369 nets, 0 markers in
                              try 1
3      276 s     889 s        closure: +12.8 ps setup at SS, +15.0 ps
                              hold at FF; 460 nets, 0 markers in try 1;
                              6 nets over their pin tabs routed again
                              above M1 (741 s), 0 markers
=====  ========  ===========  ==========================================

Finish, GDS and SPEF took 52 s. The per-try process of commit c27a35e
did what it was made for: release-21's single session kept 698 markers
of the stopped call, while here each stopped try handed over and the
fourth routed clean. Three stops in a row on the same pin cost 70 min.
The flop is an ``SDFHx1`` at the same place and orientation in the
detailed route, after the repair and in the final database, and the
same pin stopped run four-route-07 and release-21; the cause of its
missing access point is not found (listed in the README).

The derivative's recorded sign-off, signoff-35 (``--record``, 1,207 s):
SIGNOFF PASS, 29 checks.

- Setup, func: +15.6 ps at SS, +130.9 at TT, +169.2 at FF; shift
  +6.73 ns at SS.
- Hold, both modes: +21.0 ps at SS, +19.7 at TT, +15.0 at FF.
- Clock: port registers 29.2 ps from the mean 321.2 ps at SS (limit
  44.4 ps), 22.1 at TT, 18.8 at FF; worst clock slew 51.9 ps at TT.
- 0 router markers; 0 deck markers in the rules judged (72 of 357
  windows); LVS clean.
- IR drop 1.12% VDD, 0.84% VSS; 89.90 mW (57.36 mW in the macros).
- 75,282 cells synthesized, 83,353 placed; 449.0 mm of wire, 59.6 um
  on M7, none above.
- Bench, gate-level runs, coverage 99.15% lines and 98.57% branches,
  mutants 96.7% and 95.0% (as release-20).

``stall_broadcast`` after the closure: 2,846 endpoints, +21.1 ps setup
at SS and +15.1 ps hold at FF; the ready freeze 208 endpoints at
+136.5 ps setup at SS and +17.6 ps hold at FF, the gap freeze 292 at
+171.6 and +36.0 ps.

Rest of the derivative's chain
------------------------------

The clone took the fix of commit 3780fc2, and the steps of the
derivative's chain after its recorded sign-off ran in it with that
Makefile, one after another, on the same build folder: the views
(399 s), the own checks and views checks (787 s, all passed), the
release run and the own faults (see below). This is not ``make
release`` end to end; that stays to be run on commit 3780fc2 or later.

Run table rows: route-12, spare-05, four-route-08 and signoff-31 to
signoff-36.

The derivative's release run, signoff-36 (``--release``, 1,153 s):
SIGNOFF PASS, 30 checks, record 18 of 18, figures as signoff-35's.

``make -j1 four-own-faults`` (1,915 s) then ended with status 0: every
planted floorplan, gate, reset, scan, spares, clocks and views fault of
the derivative was caught.

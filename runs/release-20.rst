Run release-20: make release for release 2.0, and the derivative's closure
==========================================================================

``make release`` ran in a fresh clone with an empty build folder at
commit 8839d98, at 8 threads a flow and ``-j 8`` a sign-off, with the
products' chains side by side (``make -j2 signoff``). The machine was a
new one: no earlier build was on it.

Stages
------

=====================  ===========  ===========  ===================
Stage                  Block        Derivative   Release 1.2's ECO
=====================  ===========  ===========  ===================
Synthesis              68 s         110 s        (patched RTL) 62 s
Floorplan and grid     39 s         61 s
Placement              682 s        2,277 s
Tree, scan, repair     94 s         267 s
Global route           99 s         228 s
Detailed route         930 s        1,505 s
ECO round 1            685 s        2,639 s
ECO round 2            575 s        1,083 s
ECO on the base                                  510 s
Finish, GDS, SPEF      13 s         52 s         29 s
=====================  ===========  ===========  ===================

The derivative's synthesis gave 75,282 cells (signoff's count), its
placement the same figures as run four-place-02 (-25.5 ps of setup and
-454.7 ps of TNS at SS, the same unit centroids), so the placement
repeats between the two checkouts at 8 threads and 4 threads. Its first
ECO round routed 56,314 nets again: its first detailed route stopped on
pins without access (DRT-1231) twice, and each retry cleared a wider
neighbourhood (10,381 and then 22,451 more nets). It ended with 0
markers, as did the second round (2,177 nets).

Sign-offs of the release run
----------------------------

===========  ====================================  ===================  =====================================
Run          Configuration                         Verdict              Figures
===========  ====================================  ===================  =====================================
signoff-17   frozen design, ``--record``           SIGNOFF PASS, 28     setup +11.4 ps SS, hold +8.8 ps FF,
                                                                        43,964 cells synthesized, 48.56 mW
signoff-18   release 1.2's ECO, ``--record``       SIGNOFF PASS, 29     setup +12.3 ps, hold +8.9 ps,
                                                                        48.56 mW, as release 1.2 to the
                                                                        last digit
signoff-19   derivative, ``--record``              SIGNOFF FAIL         setup -11.2 ps SS, one deck marker
signoff-20   frozen design, ``--release``          SIGNOFF PASS, 29     record 18 of 18
signoff-21   release 1.2's ECO, ``--release``      SIGNOFF PASS, 31     record 18 of 18
===========  ====================================  ===================  =====================================

The ECO's recorded run (signoff-18) left the lock check out (N/A: the
clone had no lock folder beside it at the time); every later run
compared the locked limits and passed it. The ECO's views, own checks, views checks and
abstract comparison passed on its layout within ``make eco-signoff``,
and ``make eco-own-faults`` caught every planted fault: 15 floorplan
and gate faults on the frozen placement, and the reset, scan, spares,
clocks and both views checks' faults on the ECO's layout and views
(866 s).

Signoff-19 failed two checks on the derivative's layout:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.011186 ns (at least 0), g_lane[2].u_lane.u_sum_ram.read_data[34]_reg/QN
         to g_lane[2].u_lane.difference[28]_reg/D; 1 of 22838 endpoints miss, by 0.01119 ns in all
   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (133.28, 105.17) in cumbia_pre_4lane; stock blocks have none

- Setup: the path starts with ``hold19856``, an ``HB4xp67`` hold buffer
  of 94 ps at SS that the second ECO round put on the read-data
  register's output for another of its loads. The round read the path
  at +6.4 ps after its repair; routing its 2,177 nets cost it 17.6 ps.
  The ECO's own session read SS setup at -16.4 ps before the round and
  +6.4 ps after it.
- DRC: the routed M1 of ``net11542`` runs from one access point of pin
  B of ``_110011_`` (``OR2x2``) to another, straight across the pin's
  sideways M1 tab over its V0. The router takes the same-net overlap as
  legal; the deck finds the V0 under M1 that is wider than the cut.

Make release stopped there, so the derivative's views, own checks and
release run did not run within it.

Closure
-------

Commit 90f0f41 adds a closure stage for a product that sets CLOSURE = 1:
a third ECO round (the ECO script's second round, on the extracted
result of the second, in a folder of its own) and a route of every net
whose M1 crosses a sideways M1 tab of its own pin, again with M1 left
out (``flow/pin_tab_wires.py``, ``flow/reroute.tcl``). The block keeps
its ECO database: its finish stage on the copy wrote ``6_final.odb``,
``.def`` and ``.v`` byte for byte as before. The clone was pulled to
90f0f41 and ``make four-gds four-spef`` ran the closure, finish, GDS
and extraction (1,868 s):

==================  =======  ==============================================
Step                Time     Result
==================  =======  ==============================================
Extraction          32 s
ECO round 3         1,036 s  SS setup -90.9 ps before (scan-enable paths to
                             clock-gate SE pins, which the flow's constraint
                             leaves free), +9.1 ps after; 16 cells resized,
                             13 hold buffers; 313 nets routed, 0 markers
Pin-tab nets        5 s      4: ``_041409_``, a lane 1 clock leaf net,
                             ``net11542``, ``net12255``
Route above M1      725 s    4 nets, 0 markers; 0 nets cross a tab after
Finish to SPEF      about
                    70 s
==================  =======  ==============================================

``make report-pin-tabs`` lists the same pattern on the block: 3 nets on
the frozen rebuild and 1 on release 1.2's layout. Their sign-offs
passed drc on the windows that the deck drew (42 of 208), which need
not hold those nets.

Synthesis between runs
----------------------

The CI check of the same commit in a second clone (``.ci/run``, empty
home, 718 s, passed) synthesized the block to a netlist that differs
from the release clone's in 16 lines: the order and names of the
buffers that ``insbuf`` puts between the kept copies of lane 0's
broadcast write source. Syntheses of the same commit:

===============================================  ==============  ==============
Runs                                             Block           Derivative
===============================================  ==============  ==============
As make ran them                                 3 netlists in   2 netlists in
                                                 5 runs          3 runs
With ``YOSYS_MAX_THREADS = 1``                   1 netlist in    2 netlists in
                                                 2 runs          2 runs
Under ``setarch -R`` (no address randomization)  1 netlist in    1 netlist in
                                                 3 runs          3 runs
===============================================  ==============  ==============

In all, the block gave three netlists in seven runs and the derivative
three in five. Every netlist under ``setarch -R`` equals the release
clone's. The
order therefore follows memory addresses, and synthesis now runs under
``setarch -R``. This is also the most likely cause of route-08's
16 lines, which an earlier run put down to the checkout.

Sign-offs after the closure
---------------------------

``signoff run signoff/cumbia_pre_4lane.toml --record`` on the closed
layout (signoff-22, ``-j 12``) passed 29 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cumbia_pre_4lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

========================================  ==============  ==============
Figure                                    signoff-19      signoff-22
========================================  ==============  ==============
Setup at SS, func                         -11.2 ps        +10.3 ps
Setup at TT and FF, func                                  +120.2, +157.7 ps
Hold at SS, TT and FF                                     +29.6, +19.2,
                                                          +15.0 ps
Hold goal (at least +6 ps)                +14.2 ps        +15.0 ps
Deck markers in the rules judged          1               0 (72 of 357
                                                          windows)
Port registers from the mean, SS                          31.4 ps of
                                                          319.4 ps
Worst clock slew, TT                                      52.9 ps
Worst signal slew, SS                                     281.9 ps
IR drop, VDD and VSS                                      1.11%, 0.84%
Power on the workload at TT               89.91 mW        89.91 mW
Cells in the final netlist                                83,383 (4,944
                                                          hold buffers,
                                                          59 SLVT)
Wire                                      449.5 mm        449.6 mm
========================================  ==============  ==============

The worst setup path is the one that failed before, now at +10.3 ps.
Coverage was 99.15% of lines and 98.57% of branches, mutants 29 of 30
and 19 of 20, the bench 12 of 12 runs on the RTL and both netlists with
5,457 transform cycles, and the planted fault ``lane3_tap_swapped``
failed the bench.

Views and own checks on the closed layout
-----------------------------------------

``make four-views`` wrote the derivative's views (464 s) and ``make
four-own-checks four-handoff`` ran the own checks and both views checks
on them (961 s). Every one passed:

==========================  ===================================================
Check                       Result
==========================  ===================================================
``check-floorplan``         ratio 1.2502, 58.99% after placement (sized for
                            53.93%), unit centroids in their bands, SLVT 0.0%
``check-reset-x``           897 cycles, no unknown control output after reset
``check-scan``              8 chains, 11,087 flops, equal to the scan
                            description in ports, order and inversions; 140
                            spare flops outside the chains
``check-spares``            989 of 989 spare cells where the spare report puts
                            them (806 gates, 140 flops, 43 ties)
``check-clocks``            pass at SS, TT and FF (section 11.4 of the
                            integration notes)
``report-stall``            ``stall_broadcast`` +17.6 ps setup at SS, +15.1 ps
                            hold at FF, 2,846 endpoints; ready freeze 208
                            endpoints, +104.0 ps SS, +17.9 ps FF hold; gap
                            freeze 292 endpoints, +167.0 and +40.0 ps
``report-clock-driver``     27.1 fF, 51.3 ps transition, 24.0 ps delay at SS
``check-views``             48 view rows within 0.42 ps of flat timing; 3,726
                            sign-off port paths in 78 rows within 0.01 ps, 18
                            rows not timed
``check-views-physical``    207 of 207 pins with access in R0 and MX, 15 of 15
                            straps of each net joined in both, 6 Liberty views
                            with supply pins and the area 32,156.5 um2
==========================  ===================================================

The freeze distances of the stall report equal run four-route-02's
(the placement is the same).

Release run and own faults of the derivative
--------------------------------------------

``signoff run signoff/cumbia_pre_4lane.toml --release`` (signoff-23,
``-j 10``) passed 30 checks with its record 18 of 18:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 99 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cumbia_pre_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make four-own-faults`` (1,830 s) caught every planted fault: the 15
floorplan and gate faults on copies of the derivative's placement, the
reset check's fault (2 unknown outputs), the scan check's three (one of
them with 300 flops left out of the chains), the spares and
clocks faults, the views check's three (29, 3 and 1 rows over the
tolerance) and the physical views check's four (an obstruction over a
pin, the straps obstructed, the block's area in the SS view, and the
keep-out boxes obstructed, which left 102 pins without access in MX).

The CI check of commit 1c5d333 in a fresh clone passed in 678 s, and
its syntheses of the block and the derivative, under ``setarch -R``,
equal the release clone's byte for byte.

Wall time
---------

``make release`` ran from 22:09 to 00:48 (the derivative's failing
recorded sign-off); the block's and the ECO's chains had ended before.
The hand-run remainder took about 1 h 50 min: closure 1,868 s, recorded
sign-off 821 s, views 464 s, own checks and views checks 961 s, release
run 933 s and own faults 1,830 s of the derivative, partly side by
side, and the block's two release runs (1,356 and 1,364 s, side by
side) and release 1.2's own faults (866 s) beside them.

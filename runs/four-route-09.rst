Run four-route-09: the derivative laid out from release 1.3's RTL
================================================================

The derivative's RTL took release 1.3's patch (DR-36), so the
derivative was laid out again: ``make four-gds four-spef`` in a clone
of commit ba70dba with an empty build folder, at 8 threads, beside the
block's run route-13. The make that ran synthesis to closure had read
the Makefile of ba70dba; the clone was pulled to later commits, which
change no input of those stages (the bench's run list went back to
twelve runs, which reran synthesis to the same netlist byte for byte
in a second checkout, commit 413c269). The finish stage failed in that
make, since the pulled ``flow/finish.tcl`` reads the database of the
clock leaf stage (commit 91985a7), which the old Makefile did not
know; ``make four-gds four-spef`` was started again and ran the clock
leaf stage, finish, GDS and SPEF.

Flow
----

Synthesis gave 75,458 cells (release-22: 75,282).

============================  ========  ==========================================
Stage                         Time      Result
============================  ========  ==========================================
Synthesis                     141 s     75,458 cells and 8 macros
Floorplan and grid            70 s      die 200.502 x 160.380 um
Placement                     2,753 s   -37.0 ps setup, -392.4 ps TNS at SS
Units, gates, spares          25 s
Tree, scan, repair            179 s     -4.0 ps setup at SS after repair
Global route                  227 s     -13.9 ps after repair
Detailed route                1,802 s   0 markers
ECO round 1                   413 s     before: +8.4 ps setup at SS, -3.1 ps hold
                              + 6,225 s at FF; after repair +9.9 and +14.6 ps; tries
                                        1 to 3 (1,424, 1,520, 1,537 s) stopped on
                                        pins without access point (DRT-1231), try
                                        4 (1,744 s) routed clean; 77,224 nets
ECO round 2                   218 s     before: +5.7 ps, +7.1 ps; after repair
                              + 951 s   +11.8 ps setup at SS, +15.0 ps hold at FF;
                                        0 markers, try 1
Closure                       1,856 s   third round: before +7.0 ps setup at SS,
                                        +7.4 ps hold at FF; after repair +16.7
                                        and +15.0 ps; 223 nets routed in try 1
                                        (773 s), 0 markers; 6 nets over their pin
                                        tabs routed again above M1 (817 s), 0
                                        markers
Clock leaf stage              55 s      no leaf over 55 ps at TT, database
                                        unchanged
Finish, GDS, SPEF             53 s      after synthesis ran again (108 s) to the
                                        same netlist
============================  ========  ==========================================

The pins that stopped the first round were
``g_lane[2].u_lane.value_history[0][11]_reg/D`` in try 1 and
``u_result.g_energy[1].g_present.low[14]_reg/D`` in tries 2 and 3, in
the router's second optimization iteration, after the retries had
cleared 10,513, 21,759 and 20,433 more nets. Release-22 stopped three
times on a third pin. The cause is not found.

Recorded sign-off, signoff-40
-----------------------------

``signoff run signoff/cumbia_pre_4lane.toml --record`` on the clone at
commit 754b08c (its longest check took 1,244 s): SIGNOFF PASS, 29
checks.

- Setup, func: +16.6 ps at SS, +114.6 at TT, +161.7 at FF (worst at
  SS from ``g_lane[1].u_lane.u_sum_ram.read_data[36]_reg`` to
  ``g_lane[1].u_lane.difference[30]_reg``); shift +6.70 ns at SS.
- Hold, both modes: +23.7 ps at SS, +19.4 at TT, +7.4 at FF (from
  ``u_result.beat_data[77]_reg`` to ``u_result.res_data[77]_reg``).
- Clock: port registers 36.1 ps from the mean 314.8 ps at SS (limit
  44.4 ps), worst clock slew 43.6 ps at TT.
- 0 router markers; 0 deck markers in the rules judged (72 of 357
  windows); LVS clean.
- IR drop 0.83% VDD, 0.83% VSS; 90.06 mW (57.36 mW in the macros).
- 75,450 cells synthesized, 83,684 placed; 453.0 mm of wire, 217.3 um
  on M7, none above.
- Bench 12 of 12 on the RTL, the synthesized and the final netlist
  (34.4 s of simulation), coverage 99.15% of lines and 98.57% of
  branches, mutants 96.7% and 100.0%; the one survivor is bit 7 of the
  completed-record count, which the bench checks only to 64 at four
  lanes. The ``lock_restart`` mutant of earlier runs has gone with the
  signal.
- The planted fault ``lane3_tap_swapped`` was caught by the bench.

Against release-22's signoff-35 (release 1.2's RTL): setup +16.6
against +15.6 ps at SS, hold at FF +7.4 against +15.0 ps, port
registers 36.1 against 29.2 ps from the mean, 83,684 against 83,353
cells.

Release run, signoff-41
-----------------------

``signoff run signoff/cumbia_pre_4lane.toml --release``, beside the
views: SIGNOFF PASS, 30 checks, every figure as signoff-40's and the
record 18 of 18 (its longest check took 1,482 s).

Views, own checks and views checks
----------------------------------

The views were written (``make four-views``). The own checks ran with
``make -k``: the floorplan check FAILED one rule, and the others passed.

.. code-block:: text

   unit u_sequencer          centroid (  64.4,   81.3) um
   FAIL units: u_sequencer centroid at (64.4, 81.3) um, planned in the middle band, between the west and east pairs' centres
   floorplan check: FAIL (1 failures)

The west pair's macros span x = 48.276 to 99.698 um, so its centre is
at 74.0 um and the sequencer lies 9.6 um west of it (release-22: 75.5
um, 1.5 um east). Against release-22's placement the sequencer and
lane 2 (53.3 against 56.0 um) moved west and the acquisition port east
(70.2 against 60.3 um). No setting
holds the sequencer between the pairs; the placement was not run again
in this run.

Reset check pass (897 cycles); scan flush of 8 chains and 11,085 of
11,085 flops, equal to the description; spares where listed; clocks
pass at SS, TT and FF; ``stall_broadcast`` 2,862 endpoints, +17.6 ps
setup at SS and +15.2 ps hold at FF; clock driver 26.3 fF load, 48.7
ps transition and 23.6 ps delay at SS. The views check and the physical views
check passed (``make four-handoff``; the checks and views checks took
998 s).

Own faults
----------

``make -j1 four-own-faults`` (1,932 s) ended with status 0: each planted
floorplan, gate, reset, scan, spares, clocks and views fault failed its
check with the failure that the fault plants. Since the floorplan
check already fails on the clean placement (the sequencer rule), its
faults show only that each planted failure is reported, not that the
check passes without it.

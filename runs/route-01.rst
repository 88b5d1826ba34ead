Run route-01: first pass from placement to GDS
==============================================

The placed design was taken through scan stitching, clock tree,
routing, fill and GDS for the first time, so that every sign-off check
could run once. The place stage ran again first, because the RTL of the
phase lane and the synthesis script had changed since place-03 (row
place-05 of the table, from the same RTL as place-04). All stages ran
with 8 threads under ``FLOW_OUT=build/flow``.

Scan
----

``scan_chains.py`` stitched the 6,812 scan flops into eight chains of
851 or 852 flops, one chain to each of eight bands of equal flop count,
running through four stripes of its band east and west in turn. Each
port has a BUFx2 of its own. The reset synchronizer's second stage
follows its first stage in chain 1, so the first stage drives only the
second stage (its SI, and its D through the inverter that the QN-only
flop needs). The crossings check passed on this structure. The chains are 1.3 to 2.2 mm long (Manhattan distance between
successive flops), against 1.6 to 3.1 mm with two stripes a band in a
trial on the place-03 database.

Clock tree
----------

The macro clock pins were taken off before ``clock_tree_synthesis`` and
each was hung on the nearest ungated leaf net of the register tree
afterwards, 4.5 to 15.5 um from the leaf buffer. The trunk rule (double
width and spacing on M5 and M6) went on the 47 tree nets above the
leaves. The tree builder puts the 29 clock gates on a tree of their own,
and their clock pins arrive about 200 ps before the registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1085 sinks.
     373.0 source latency g_lane[0].u_lane.rst_unit_reg/CLK ^
    -173.2 target latency g_lane[0].u_lane.u_gate_transform.u_icg/CLK ^

That costs the enable paths of the clock gates setup slack, and most of
the 4,980 hold buffers sit on scan and short functional paths between
branches of unequal delay. Hold repair added 3.6% to the cell area.

.. code-block:: text

   [INFO RSZ-0094] Found 34 endpoints with setup violations.
   [INFO RSZ-0046] Found 2512 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4980 hold buffers.

Global route
------------

Global routing on M1 to M7 finished with no overflow in 35 s, at 19.4%
of the derated capacity (M2 41.6%, M3 33.9%). check_antennas found
nothing, as the kit has no antenna rules. With global-route parasitics,
setup at SS fell to -22.7 ps, on the write data of lane 1's sum memory
from its broadcast operand select, the path that limited place-03.

Detailed route
--------------

The first detailed route ran with the router's default of 64 passes.
The marker count fell to 27 by the sixth pass and then stayed there,
so the run was stopped in its 17th pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10296.
   [INFO DRT-0199]   Number of violations = 1134.
   [INFO DRT-0199]   Number of violations = 753.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 27.
   Viol/Layer          M5
   Rect Only           27

Every marker lies on a trunk net of the clock tree (``clknet_leaf_*_clk``
and ``delaynet_*_clk`` of the clock-gate tree), where a 0.048 um M5 wire
of the trunk rule meets a via or a narrower wire. M5 takes only
rectangles, in the widths 0.024, 0.12, 0.216 um and so on, so a double
width of 0.048 um cannot be drawn there. The route was run again with
the passes capped at 10, which took 1,104 s and left the same 27
markers. The fix for the next run is a trunk rule with double spacing
and the M5 width left at 0.024 um (or taken from the width table), which
needs the clock tree and both routes again.


The figures after each stage are given below. Slacks are from the
flow's own sessions with both corners loaded (setup at SS, hold at FF),
estimated from placement or global routing. Area is cells and macros,
without taps and fill.

====================  ==========  ==========  ============  ==========
Figure                Place       Tree        Global route  Detailed
====================  ==========  ==========  ============  ==========
Setup WNS at SS       0.0 ps      0.0 ps      -22.7 ps
Setup TNS at SS       0.0 ps      0.0 ps      -560.1 ps
Hold WNS at FF        -25.7 ps    0.0 ps      -2.8 ps
Overflow                                      0
DRC markers                                                 27
Cells                 45,150      50,945      50,945        50,945
Area                  9,883 um2   10,474 um2  10,474 um2    10,474 um2
Utilization           58.6%       62.1%       62.1%         62.1%
Run time              767 s       140 s       35 s          1,104 s
====================  ==========  ==========  ============  ==========

Fill and GDS took 5 s and 10 s. Fill uses FILLER cells only, because
decap cells placed after routing can break M1 spacing to the wires.

Sign-off
--------

``make signoff`` then ran the whole sign-off with 8 jobs in about 18
minutes. The timing figures below are sign-off's own, from extracted
parasitics with one corner loaded at a time.

==================  ==========================================================
Check               Result
==================  ==========================================================
slack               FAIL, setup -1.9 ps at SS (one endpoint), hold -9.2 ps at
                    SS, -2.2 ps at TT and -3.6 ps at FF (six endpoints at most)
routing             FAIL, 27 Rect Only markers on M5 (clock trunk)
drc                 FAIL, M5.AUX.3 (4) and M5.W.3 (8) on the clock trunk
rtl                 FAIL, 386 of 7,099 registers and 56 of 300 macro inputs
                    differ from the RTL
structure           FAIL, 33 constant result outputs not listed
record              ERROR, runs/signoff.csv has no row yet
all other checks    PASS (equiv, lvs, crossings, clocks, electrical, ir,
                    gatesim, bench, coverage, mutants and the rest), or N/A
==================  ==========================================================

The 33 constant outputs are ``res_data[79:48]`` and ``res_data[89]``,
which the result beat leaves zero at ``LANES`` = 2. They are now listed
under ``[[allow]]``, and ``signoff run --only structure`` passed with
that entry. The other misses stand in ``signoff/pending``. equiv passed,
so the final netlist equals the synthesized one and the rtl difference
lies between the RTL and synthesis. Its cause was not looked into.

The run with the pending list could not be made: ``signoff`` stops with
an error while both ``tb/pending`` and ``signoff/pending`` exist, so the
verdict SIGNOFF OPEN was not reached. Not checked in this run: the
trunk rule fix, timing repair after global routing, and any setting
other than those named above.

Sign-off measured the figures below on the final layout.

==================  ==========
Figure              Value
==================  ==========
Power               48.5 mW
Static IR drop      1.42%
Clock latency       327 ps
Clock skew          49.8 ps
Port skew           22.4 ps
Clock slew          44.3 ps
Utilization         62.6%
==================  ==========

Run route-13: release 1.3 of the block, laid out from its RTL
=============================================================

Release 1.3 moves a ``LOCK_POLY`` write's abandon of a folding record
into the write's own decode cycle (DR-36). The block was laid out again
from release 1.3's RTL by the block's flow (``make block-gds
block-spef``) in a clone of commit ba70dba with an empty build folder,
at 4 threads for placement, tree and repair and the backend settings'
8 for routing, beside the derivative's run four-route-09 at 8 threads.
The clone was then pulled to later commits that change no input of a
flow stage before the finish stage: the bench's run list went back to
twelve runs, which reran synthesis, and synthesis gave the same
netlist byte for byte, so no later stage ran again.

Flow
----

Synthesis gave 43,840 cells (release 1.2's patched RTL: 44,063;
the frozen design: 43,964). Stage by stage:

============================  ========  ==========================================
Stage                         Time      Result
============================  ========  ==========================================
Synthesis                     84 s      43,840 cells and 4 macros
Floorplan and grid            42 s      die 150.552 x 120.420 um, as every build
Placement                     803 s     -66.5 ps setup, -3,253 ps TNS at SS, worst
                                        in lane 1 (``difference`` to
                                        ``fit_coefficient``); the new abandon path
                                        to ``abandoned_records`` at -11.0 ps
Units, gates, spares          17 s      22 spare clusters, 506 spare cells
Tree, scan, repair            124 s     -0.7 ps setup at SS after repair, 1,248
                                        hold buffers
Global route                  119 s     0.0 ps after repair
Detailed route                1,095 s   0 markers
ECO round 1                   125 s     before: +2.9 ps setup at SS, -1.8 ps hold
                              + 606 s   at FF; after repair +16.9 and +9.0 ps, 73
                                        hold buffers; 967 nets routed, 0 markers,
                                        try 1
ECO round 2                   112 s     +17.6 ps setup at SS, +9.0 ps hold at FF,
                              + 499 s   4 hold buffers; 51 nets, 0 markers, try 1
Finish, GDS, SPEF             27 s
============================  ========  ==========================================

The flow took 3,764 s, synthesis's rerun included.

Recorded sign-off, signoff-37
-----------------------------

``make block-signoff SIGNOFF_ARGS=--record`` ran the whole
``signoff run signoff/cumbia_pre_block.toml`` (its longest check took
1,113 s). It failed one
check:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 382 s
           fail slew/func/TT: 70.748 ps (at most 60), g_lane[0].u_lane.last_value[2]_reg/CLK; 19 of 6858 pins over
           fail slew/shift/TT: 70.748 ps (at most 60), g_lane[0].u_lane.last_value[2]_reg/CLK; 19 of 6858 pins over
   SIGNOFF FAIL cumbia_pre_block (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: setup +17.6, +164.0 and +205.2 ps at SS, TT
and FF, hold +25.3, +14.0 and +9.0 ps, shift setup +6.74 ns, port
registers 20.3 ps from the mean 255.1 ps at SS, 0 router and deck
markers, LVS clean, IR drop 1.27%, 48.77 mW, 47,099 cells placed,
246.5 mm of wire, coverage 98.81% and 98.38%, mutants 93.3% and 95.0%,
and the three planted faults caught by the bench.

The 19 pins are 19 of the 20 registers of one lane 0 fold-clock leaf,
``clknet_4_2_0_g_lane[0].u_lane.fold_clk``. Its ``BUFx12`` stood at
(56.9, 45.5) um, 34.9 um from the centroid of its registers, which lie
within 7.5 um of that centroid, and the router took the 65.7 um net on
M3 (40.1 um) and M2 (21.4 um). The tree placed the buffer there at the
tree stage already. The next slowest leaf reached 35.2 ps.

Fix
---

A flow stage between closure and finish (``flow/clock_leaves.tcl``,
commit 91985a7) extracts the closure database, times every clock pin
at TT, and moves the driver of each leaf whose slowest register clock
pin exceeds 55 ps to the free site nearest its registers' centroid,
then routes the driver's input and output nets again. On route-13 it
moved that one driver to (41.850, 26.190) um, 1.3 um from the
centroid, and routed its three nets again with 0 markers (576 s, most
of it the router's pass over the design).

.. code-block:: text

   net                                                   slew ps registers   offset um    after um driver at (um)
   clknet_4_2_0_g_lane\[0\].u_lane.fold_clk                 70.7        20        34.9         1.3 (41.850, 26.190)
   Detailed route DRC markers: 0
   Leaf drivers moved: 1

Recorded sign-off, signoff-38
-----------------------------

``make block-signoff SIGNOFF_ARGS=--record`` ran again on the clone
pulled to commit 91985a7: the new stage, finish, GDS and SPEF, then
the whole sign-off. SIGNOFF PASS, 29 checks:

===============================  ==========================  ==========================
Figure                           signoff-37                  signoff-38
===============================  ==========================  ==========================
Setup, func, SS / TT / FF        +17.6 / +164.0 / +205.2 ps  +17.6 / +164.3 / +205.0 ps
Hold, SS / TT / FF               +25.3 / +14.0 / +9.0 ps     +23.5 / +11.6 / +7.3 ps
Worst clock slew, TT             70.7 ps (fail)              34.4 ps
Port registers from the mean     20.3 ps of 255.1 ps         20.3 ps of 255.0 ps
IR drop                          1.27%                       1.27%
Power                            48.77 mW                    48.77 mW
Wire                             246.5 mm                    246.5 mm
===============================  ==========================  ==========================

The worst hold path at FF, +7.3 ps against the +6 ps goal, starts at
``g_lane[0].u_lane.pending_upper[17]_reg``, one of the moved leaf's
registers, whose clock now arrives earlier. The worst setup path at SS
is the new abandon path, ``u_sequencer.record_state[2]_reg`` to
``u_config.abandoned_records[14]_reg``. The bench's 12 runs pass on the
RTL, the synthesized and the final netlist, coverage is 98.81% of lines
and 98.38% of branches, mutants 28 of 30 and 19 of 20 (the three
survivors of release 1.2), and the bench caught the three planted
faults (``abandon_late`` in the ``reads`` run at cycle 785,559).


Release run, signoff-39
-----------------------

``signoff run signoff/cumbia_pre_block.toml --release`` on the same
build: SIGNOFF PASS, 30 checks, every figure as signoff-38's and the
record 18 of 18 (the rows of ``runs/signoff.csv`` that signoff-38
wrote). Its longest check took 971 s.

Views, own checks and own faults
--------------------------------

The views, own checks, views checks and the abstract comparison of
``make block-signoff`` passed (2,729 s for the chain with signoff-38):
scan flush of 8 chains and 6,786 flops equal to the description, the
four-state reset check (897 cycles), floorplan, 506 spares where
listed, clocks at SS, TT and FF, the ``stall_broadcast`` report (1,593
endpoints, +17.7 ps setup at SS, +9.9 ps hold at FF), the clock driver
(19.4 fF, 42.2 ps, 17.1 ps at SS), 48 view rows within 0.39 ps of flat
timing and every hand-off SDC row within 0.01 ps of the sign-off, pin
access of 207 of 207 pins in R0 and MX, and the abstract against
route-07's with ``--edge-shapes``: outline and 209 pins equal.

``make -j1 block-own-faults`` (1,007 s) ended with status 0: every
planted floorplan, gate, reset, scan, spares, clocks, views and
abstract comparison fault failed its check.

Run route-03: tree, spares and port timing through to GDS
=========================================================

Route-03 is the first full run with the changes of runs cts-04
(clock gates split by place, a leaf buffer per macro, hold cells),
eco-03 (port timing against the sign-off's reference) and the spare
cells, on the netlist of route-02 (first_position[9] not yet tied). It
ran in the working build folder at 8 threads, and the whole sign-off
ran on it at 6 jobs without ``--record``.

=================  ========  ===============================================
Stage              Time (s)  Result
=================  ========  ===============================================
Synthesis          72        43,859 cells
Placement          732       setup -29.1 ps, hold -25.7 ps (placement RC)
Gates and spares   8         29 gates split into 51; 22 spare clusters
Tree, scan         26        6,861 register clock pins (72 spare flops)
Repair             74        setup -2.7 ps, hold -2.3 ps; 1,011 hold buffers
Global route       108       no overflow; 40 hold buffers
Detailed route     887       0 markers
ECO                583       40 hold buffers, 596 nets rerouted, 0 markers
Fill and GDS       12
=================  ========  ===============================================

The sign-off passed 28 checks and failed only ``record``, since the run
had no ``--record``:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
   SIGNOFF FAIL cumbia_pre (not signed off): 28 passed; failed: record

Its figures against route-02's sign-off (signoff-03):

==============================  ============  ============
Figure                          signoff-03    route-03
==============================  ============  ============
Setup, func, SS                 +18.0 ps      +6.8 ps
Hold, worst corner              +2.4 ps       +4.7 ps (FF)
Mean register clock, SS         329.7 ps      251.9 ps
Register clock spread, SS       59.6 ps       55.6 ps
Port registers from the mean    20.3 ps       24.4 ps
Clock slew, TT                  56.6 ps       49.3 ps
Hold buffers before the ECO     3,072         1,051
Static IR drop VDD, VSS         1.28, 1.38%   1.02, 0.77%
Power on the workload           48.5 mW      48.4 mW
==============================  ============  ============

Of the 77.8 ps cut in the mean clock arrival at SS, about 53 ps is the
clk driver model (the pin's delay fell from 68.9 ps with a BUFx2 to
15.6 ps with a BUFx8), and the rest the tree. Setup at SS fell by 11 ps on the same path
(``u_result.residual_state[0]_reg`` to ``u_result.remainder[4]_reg``),
and the worst input slew is now 303 ps of the 320 ps limit, on the
enable pin of a split sequencer gate, whose enable net drives five
gates. The RTL comparison still rested one point on random runs, which
run synth-03 closes.

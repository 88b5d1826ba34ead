Run four-place-01: first synthesis and placement of the derivative
===================================================================

``cumbia_pre_4lane`` is release 1.2's RTL with the top at four lanes
(patch 01). Its first synthesis gave 75,297 cells, 11,063 of them
flops, 53 clock gates and the eight macros. The lanes came to 14,382
to 14,525 cells each, the result unit to 8,841 and the configuration
registers to 3,431.

Outline
-------

The floorplan stage reports the size that the netlist gives by the
block's rule, 54% of cells with scan flops and macros over the core at
1.25 : 1.

.. code-block:: text

   Cell area, scan flops       10798.4 um2
   Macro area                   5617.9 um2
   Core sized for netlist      195.102 x 156.060 um

The core is 578 rows of 3,613 sites. With the block's margins of 2.70
um west and east and 2.16 um north and south, the die is 200.502 x
160.380 um (32,156.5 um2), a ratio of 1.2502. The macro field is 103.9
um wide (two lanes of 51.4 um and their halos) and leaves west and
east strips of 45.6 um. The rows of 42 um leave a middle band of 72.0
um.

Placement
---------

The place stage took 2,534 s at 8 threads. Most of it went into the
trial repair of the second timing-driven pass, which runs on one
thread. The cell centroids were:

=============  ============  ===============================
Unit           Centroid um   Cells
=============  ============  ===============================
Lane 0         58.9, 49.5    14,604
Lane 1         137.9, 50.3   14,263
Lane 2         55.2, 113.1   14,329
Lane 3         122.8, 112.7  14,323
Sequencer      77.7, 76.4    4,242
Acquisition    61.6, 81.8    187
Lock           98.3, 86.9    378
Configuration  121.7, 81.5   2,926
Pass-through   158.5, 79.6   426
Result         171.0, 98.1   10,024
=============  ============  ===============================

The field's centre line is at x = 100.2 um. The configuration registers
settled east of it, drawn by the read-back path into the result unit,
and not in the west strip of the plan.

Timing at SS, before any timing repair:

.. code-block:: text

   wns max -46.6
   tns max -1833.8
   wns min -25.8
   Endpoint: g_lane[3].u_lane.fit_coefficient[7][18]_reg   -46.6 (clk)
   Endpoint: u_result.fold_sum[43]_reg                     -38.6 (clk)
   Endpoint: u_result.sample_sum[19]_reg                   -33.6 (clk)
   Endpoint: u_result.remainder[5]_reg                     -30.2 (clk)
   Endpoint: g_lane[3].u_lane.difference[30]_reg           -18.0 (stall_broadcast)

The lane's victim-fit path is the block's own. It read -31.4 ps on the
block's placement of the same flow. The three result unit paths share
the residual adder. They start at the residual state register, whose
decode selects the adder's operands over about 340 ps of gates and
buffers before the 24-bit add. On the block's placement the same
endpoints read +4.1, +9.3 and -4.0 ps, so four lanes cost them about 40
ps. Patch 02 registers both operands and the low carry in the cycle
before each add, which takes the decode off the path (run
four-place-02).

The freeze paths read well at placement. The ready freeze's worst path
ends in the result unit at +302.9 ps and the gap freeze's in the
sequencer at +149.9 ps. Placement reads them about 44 ps optimistic,
so they are judged again after routing. Hold misses of up to 25.8 ps
at FF are at the macro data inputs, where hold buffers go.

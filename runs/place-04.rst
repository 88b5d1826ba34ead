Run place-04: split operand selects
===================================

Run place-03 missed the period by 36.5 ps in the ``stall_broadcast``
group. One bit of a lane's broadcast transform command selected the
butterfly operands on about fifty loads, through two BUFx24 stages
(273 ps) ahead of the 32-bit butterfly sum. A second bit selected the
half of the position word on about forty loads (-20.4 ps).

The RTL now gives each 32-bit operand half its own registered copy of
the write source, and each half of the position word its own copy of
its select, and the synthesis script keeps the copies from being
merged. Synthesis gave 44,326 cells (8,550 um2 with the macros), and
the flow ran unchanged otherwise.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   wns min -25.7
   tns min -5111.9
   Startpoint: g_lane[1].u_lane.bcast_write_source[7]_reg
   Endpoint: g_lane[1].u_lane.u_sum_ram.macro_write_data[60]_reg
                                 63.0   slack (MET)       (stall_broadcast)
   Startpoint: g_lane[0].u_lane.difference[8]_reg
   Endpoint: g_lane[0].u_lane.fit_coefficient[11][18]_reg
                                  0.4   slack (MET)       (clk)

The worst path is now in the ``clk`` group, from the S - r register
through the victim-fit coefficient rounding, with 0.4 ps to spare. The
operand select paths gained 99.5 ps.

=====================  ===============  ===============
Figure                 place-03         place-04
=====================  ===============  ===============
Setup WNS at SS        -36.5 ps         0.0 ps
Setup TNS at SS        -160.5 ps        0.0 ps
Hold WNS at FF         -25.9 ps         -25.7 ps
Cells (no taps)        45,522           45,150
Core                   145.476 x        145.152 x
                       116.370 um       116.100 um
Utilization            59.1%            59.1%
Place stage run time   680 s            780 s
=====================  ===============  ===============

The core shrank by a few rows and sites because synthesis gave 246
fewer cells. Not checked: no timing repair, hold repair, clock tree or
routing was run, and the slack has no margin for the clock tree.

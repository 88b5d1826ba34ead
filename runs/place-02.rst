Run place-02: delay mapping and gain buffering
==============================================

The RTL was synthesized with ``flow/abc.script`` (74,345 cells, 15,305
um2 with the macros) and placed with two changes from place-01. The
timing-driven passes of global placement no longer keep their trial
repairs, and the final ``repair_design`` buffers by gain.

``scan_en`` now reaches its 10,700 SE pins through a tree, and no path
from it is among the worst. The worst paths are the RTL's own:

.. code-block:: text

   wns max -200.3
   tns max -20951.6
   wns min -25.7
   Startpoint: u_config.rec_reciprocal[0]_reg
   Endpoint: g_lane[1].u_lane.reciprocal_triple[36]_reg     -200.3 (clk)
   Startpoint: g_lane[1].u_lane.quotient[1]_reg
   Endpoint: g_lane[1].u_lane.square_input[12]_reg          -166.4 (clk)
   Startpoint: g_lane[1].u_lane.bcast_transform[33]_reg
   Endpoint: g_lane[1].u_lane.u_sum_ram.macro_write_data[51]_reg  -49.8 (stall_broadcast)

The first path carries the record's reciprocal from the configuration
registers in the west strip to lane 1 (190 ps of wire and buffers) and
then through the 37-bit sum that forms three times the reciprocal. The
second runs from the quotient register through an OR chain that detects
saturation, the rounding and the tap multiplexer. In the third, a select
bit of the broadcast transform command drives about 100 loads in the lane
through a chain of eight buffer pairs (about 450 ps) that ABC built and
gain buffering extended. Hold misses of 25.7 ps at FF are at the macro
data inputs, where hold buffers are planned.

=====================  ===============  ===============
Figure                 place-01         place-02
=====================  ===============  ===============
Setup WNS at SS        -1527.1 ps       -200.3 ps
Setup TNS at SS        -5,990,660 ps    -20,952 ps
Hold WNS at FF         -14.9 ps         -25.7 ps
Standard cells placed  about 75,000     83,198
Design area            16,516 um2       17,983 um2
Utilization            55.8%            60.1%
Place stage run time   541 s            1,578 s
=====================  ===============  ===============

The utilization rose by six points over the 54% start, nearly all of it
in gain buffers. The floorplan check's limit for placement was set from
this run (see ``checks/floorplan_check.py``). The place stage took 26
minutes, most of it in the trial repairs of the timing-driven passes.

Not checked: hold repair, clock tree, routing and every sign-off check
after placement. No ``repair_timing`` was run, so these slacks are before
any timing repair.

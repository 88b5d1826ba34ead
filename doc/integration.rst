.. ----------------------------------------------------------------------
.. integration.rst
.. Integration notes for the Cumbia-PRE hard macro
.. ----------------------------------------------------------------------

==============================
Cumbia-PRE Integration Notes
==============================

1 Block and Instances
=====================

Cumbia-PRE is delivered to the acquisition ASIC as a hard macro,
``cumbia_pre``, with one instance for each input channel, four in all.
Each instance takes its channel's acquisition stream from the capture
deinterleaver on its west edge and drives the trace memory and the host
packetizer on its east edge. An instance is placed in R0 or MX, which
keeps the acquisition edge on the west. MX reverses the order of the
pins along both edges.

This document describes release 1.3 of the block, and in section 11
the four-lane derivative ``cumbia_pre_4lane``. Release 1.3 is release
1.2 with one change of behaviour. A ``LOCK_POLY`` write that abandons a
folding record now does so in its own decode cycle, so a read or clear
in the next packet sees the abandon (specification, revision history).
Release 1.3 is laid out again from its RTL by the block's flow, in run
route-13. Its outline, pins and supply pins are placed as in route-07,
the layout of releases 1.1 and 1.2, while the placement, the clock tree
and the routing are new (section 10).

The figures of this document name the run that produced them. Route-13
is the layout, taken from its final database, and signoff-38 is its
recorded whole sign-off in the block's configuration. Signoff-38 gives
SIGNOFF PASS with 29 checks passed. The project's own checks, the
hand-off views and the views checks were run on route-13's final
database and SPEF.

1.1 Size
--------

The sizes of one instance are listed below.

=================  ===============================================  ===============
Quantity           Value                                            Run
=================  ===============================================  ===============
Die outline        150.552 x 120.420 um, 18,129.5 um\ :sup:`2`      route-13
Outline ratio      1.2502 : 1, west-east to north-south             route-13
Core               145.152 x 116.100 um                             route-13
Standard cells     47,099, plus 2,732 tap cells                     signoff-38
Cell area          7,603.9 um\ :sup:`2`                             signoff-38
Flops              6,858 ``SDFH``: 6,786 in the scan chains and     route-13
                   72 spare flops
Clock gates        51 ``ICGx2_ASAP7_75t_L``                         route-13
Macros             4 ``fakeram_256x64``, 2,809.0 um\ :sup:`2`       route-13
Utilization        54.1% at sizing, 62.3% routed                    route-13, signoff-38
=================  ===============================================  ===============

The four instances take 72,518 um\ :sup:`2` of the chip. The macros sit
in two rows against the south and north core edges, lane 0 in the south
row (y = 2.160 to 44.160 um) and lane 1 in the north row (y = 76.248 to
118.248 um). In each row the fold memory spans x = 49.518 to 66.238 um
and the partial-sum memory x = 84.220 to 100.940 um (route-13).

1.2 Lanes and Phases
--------------------

The block is built with ``LANES`` = 2, and ``STATUS`` [6:4] reads 2.
Lane j processes phase (first phase + j) mod 4, where the first phase
is ``RECORD`` [9:8] as copied at the accepted record start. Two records
with first phases 0 and 2 therefore cover the four phases of a UI,
which halves the record rate of each phase. Every tap and cursor beat
carries the first phase of its record in bits 91:90. The cursor and the
three energies of a record cover only that record's two phases. The
host finds the main cursor across all four phases from two records.

The result bits below are constant zero at ``LANES`` = 2. Each is
driven by a tie cell of its own (route-13).

======================  ==================================================
Bits                    Reason
======================  ==================================================
``res_data`` 79:48      Taps of lanes 2 and 3, which read zero in tap beats
``res_data`` 89         Unused in every beat kind
======================  ==================================================

Bits 47:40 also hold lane 2 taps, but they carry the energies in other
beats and are not constant. The top may leave the 33 constant outputs
unconnected.

2 Pins and Layers
=================

2.1 Pin Map
-----------

Every signal pin lies on the west or east edge, and none on the north
or south edge. Within each group the pins run south to north in bus
order, from bit 0, and alternate between M4 and M6. Pins of one layer
therefore stand at twice the pitch. The positions below are pin centres
from the south-west corner of the block in R0, read from the abstract
of route-13. Each pin is 0.084 um deep, 0.024 um wide on M4 and
0.032 um wide on M6, and spans x = 0 to 0.084 um on the west edge and
x = 150.468 to 150.552 um on the east edge. The abstract adds the pin's
own wire of the same width, up to its first via, as a second shape, so
the shapes of a pin reach 0.6 to 3.2 um from the edge (section 2.2).
The pitch is the mean step, because each pin is snapped to a routing
track.

====================  ====  ===================  ==========  ==========  ==========
Group                 Edge  Layer                First y     Last y      Pitch
====================  ====  ===================  ==========  ==========  ==========
``scan_in[7:0]``      west  M4 even, M6 odd      3.276 um    18.960 um   2.241 um
``scan_out[7:0]``     west  M4 even, M6 odd      21.180 um   36.880 um   2.243 um
``scan_en``           west  M4                   39.084 um
``rst_n``             west  M6                   41.360 um
``clk``               west  M4                   43.596 um
``acq_valid``         west  M4                   45.036 um
``acq_data[43:0]``    west  M6 even, M4 odd      45.712 um   75.372 um   0.690 um
``pt_valid``          east  M4                   45.036 um
``pt_data[43:0]``     east  M6 even, M4 odd      45.712 um   75.372 um   0.690 um
``res_ready``         east  M4                   75.948 um
``res_valid``         east  M6                   76.368 um
``res_data[95:0]``    east  M4 even, M6 odd      76.812 um   118.032 um  0.434 um
====================  ====  ===================  ==========  ==========  ==========

The acquisition pins span the middle band between the macro rows, and
the scan, reset and clock pins lie below it, beside the south macro
row. The pass-through pins face the acquisition pins at the same
heights, and the result pins lie above them, beside the north macro
row.

2.2 Layers
----------

Signals and the clock use M1 to M7, and M8 and M9 carry only the power
mesh. The routed wire of each layer is listed below (signoff-38), with
the share of the clock nets read from the final database of route-13.

=====  ================================================  ==========  ==========
Layer  Use in the block                                  Wire        Clock
=====  ================================================  ==========  ==========
M1     Cell pins, follow-pin rails                       0.60 mm     0.02 mm
M2     Signals, clock, follow-pin rails                  54.50 mm    3.73 mm
M3     Signals, clock                                    101.94 mm   4.88 mm
M4     Signals, clock, pins, macro supply pins           56.70 mm    2.96 mm
M5     Signals, clock trunk, straps                      8.64 mm     2.30 mm
M6     Signals, clock trunk, pins, straps                24.12 mm    0.34 mm
M7     Signals, vertical straps                          0.015 mm    0.0006 mm
M8     Power mesh                                        0           0
M9     Power mesh and block supply pins                  0           0
=====  ================================================  ==========  ==========

Each signal pin has a routing keep-out in front of it, 0.5 um deep
from the die edge. On the pin's layer it covers the track on either
side of the pin, and on the layers below and above it covers the pin
and one track on either side (specification, section 13.2). The
block's own net leaves the pin straight on the pin's layer, so a top
reaches every pin from outside on its own layer or by a via onto it.

The abstract LEF obstructs M1 to M8 by the block's own shapes, without
bloat, and leaves the approaches to the pins open. It gives the block's
own straight wire of each pin's net on the pin's layer, from the pin to
its first via, as a further shape of that pin, so that a top's wire
that ends on the pin meets no line end of the block there. M9 carries
only the supply pins (section 3.1), and the rest of M9 is free. A top
may therefore route over the block on M9 between the straps, and on no
lower layer, since the shapes of M1 to M8 cover the footprint densely.
The views check places the abstract in a one-instance top in R0 and in
MX and runs the detailed router's pin access, which found an access
point on every one of the 207 signal pins in both orientations
(route-13, section 9).

3 Power
=======

3.1 Supply Pins
---------------

``VDD`` and ``VSS`` are pins on M9, as north-south straps 1.6 um wide
from y = 2.151 to 118.269 um. The strap positions are listed below as
left edges from the south-west corner in R0 (route-13).

=======  ======  ============  ===========  ==========
Net      Straps  First x       Last x       Pitch
=======  ======  ============  ===========  ==========
``VSS``  12      5.1 um        145.9 um     12.8 um
``VDD``  11      8.3 um        136.3 um     12.8 um
=======  ======  ============  ===========  ==========

Under them, M8 straps of the same width and pitch run east-west, and
vertical M7 straps join that mesh to the core grid (specification,
section 13.3). The top must connect its grid to every strap of both
nets, either from above through V9 or with M9 straps of its own that
continue the block's straps at the same x. The sign-off held every
strap at the supply along its whole length, and a feed at the strap
ends alone will give more drop than section 3.3 states.

The abstract gives every M9 strap as a shape of its pin, ``VDD`` with
``USE POWER`` and ``VSS`` with ``USE GROUND``, with no obstruction over
it, and obstructs M8 only by the block's M8 straps. In the views check
a top grid of M9 straps over the block's straps at the same width and
pitch, joined by an M8 and M9 ring around the block, touched every
strap of both nets in R0 and in MX, and no shape of the other net
(section 9).

3.2 Power
---------

One instance draws 48.8 mW on the testbench's sustained workload in
``func``, at TT with the clock at 888 ps and 100% of the pins annotated
(signoff-38). The share of each group is listed below.

=============  ========  ===========================
Group          Power     Run
=============  ========  ===========================
Clock network  8.0 mW    signoff-38
Sequential     9.1 mW    signoff-38
Combinational  2.9 mW    signoff-38
Macros         28.7 mW   signoff-38, estimate
Total          48.8 mW   signoff-38, estimate
=============  ========  ===========================

Signoff-38 also splits the power into 27.3 mW internal, 4.8 mW
switching and 0.6 mW leakage power; these three sum to 32.8 mW, and the
rest of the total, 16.0 mW, equals the stated 4 mW of each of the four
macros. The macro power comes from the macro's typical Liberty view and
the stated 4 mW per macro, which makes it and the total estimates. The
activity comes from a simulation without cell delays and leaves out
glitch power. Four instances draw about 195 mW on this workload.

3.3 Static IR Drop
------------------

The static drop of the block, with every M9 strap held at the supply,
is 8.44 mV (1.21%) on ``VDD`` and 8.90 mV (1.27%) on ``VSS``, at 0.70 V
and 48.8 mW (signoff-38, estimate, because it rests on the macro
power). On both rails the worst point lies at the clock leaf buffer of
lane 0's partial-sum memory, beside the memory's pin edge, at (83.1,
44.0) um on ``VDD`` and at (83.1, 43.7) um on ``VSS``.

The limit of 3% per rail covers the block and the levels above it
together, because their drops add. The share left to the top, for its
grid, bumps and package down to the block's M9 pins, is listed below.

=======  ============  ===============  ===============  ===========================
Rail     Limit         Block            Left to top      Run
=======  ============  ===============  ===============  ===========================
``VDD``  3%, 21.0 mV   1.21%, 8.44 mV   1.79%, 12.6 mV   signoff-38, estimate
``VSS``  3%, 21.0 mV   1.27%, 8.90 mV   1.73%, 12.1 mV   signoff-38, estimate
=======  ============  ===============  ===============  ===========================

M9 is thin in this kit, and the sign-off closing notes for ASAP7 report
1.3% to 2.7% of drop from the bump arrangement alone. The top's feed to
the four instances must therefore be dense to stay within its 1.73% on
``VSS``.

4 Clock
=======

4.1 Clock Pin
-------------

``clk`` is on M4 on the west edge, at y = 43.596 um. It drives two
``BUFx24_ASAP7_75t_L`` cells, the root of the tree that feeds the clock
gates and the first of two delay buffers ahead of the tree of the
ungated registers. The pin with its net loads the driver with 19.4 fF
at SS, 19.8 fF at TT and 20.3 fF at FF, of which 14.9 fF is wire, and
the timing views give the same figures as the pin's capacitance
(route-13).

The block was timed with ``clk`` driven by ``BUFx8_ASAP7_75t_L``, which
stands for a leaf of the top's clock tree, and the top must drive
``clk`` at least as hard. With that driver and the load above, the
clock driver report (``make report-clock-driver`` with
``BLOCK_CHECK_VARS``, as ``make block-own-checks`` runs it, a session
for each corner with the sign-off's constraints and 5% derates) gives
the figures below, with the late derate (route-13).

======  =========  ===============  ==================================
Corner  Load (fF)  Rise at the pin  Rise delay to the nearer buffer
======  =========  ===============  ==================================
SS      19.4       42.2 ps          17.1 ps
TT      19.8       28.3 ps          12.6 ps
FF      20.3       19.8 ps          10.8 ps
======  =========  ===============  ==================================

The delay counts from the ideal edge at the driver's input to the
input of ``delaybuf_8_clk``. The other root buffer, ``clkbuf_0_clk``,
is reached at 27.7 ps with a rising transition of 68.6 ps at SS, which
the sign-off's clock slew limit does not cover since it applies at the
registers. The arrivals in section 4.2 include this driver.

4.2 Insertion Delay and Skew
----------------------------

The clock arrivals at the 6,858 flops, the 6,786 chained flops and the
72 spare flops, are listed below (signoff-38). Arrivals count from
the ideal edge at the driver's input and are taken midway between the
early and late arrival, with 5% OCV. The spread is the largest
difference between two flops. The range and the early-to-late range,
which gives the earliest early and the latest late arrival, come from
the own clock check on route-13.
The port offset is the largest distance of one of the 217 port
registers from the mean, against a limit of 44.4 ps.

======  ========  ==================  ========  ==================  ===============
Corner  Mean      Range               Spread    Early to late       Port offset
======  ========  ==================  ========  ==================  ===============
SS      255.0 ps  226.1 to 276.4 ps   50.3 ps   208.8 to 295.5 ps   20.3 ps
TT      195.8 ps  174.1 to 210.8 ps   36.6 ps   161.2 to 225.1 ps   14.7 ps
FF      162.3 ps  144.7 to 174.6 ps   30.0 ps   134.1 to 186.6 ps   12.0 ps
======  ========  ==================  ========  ==================  ===============

The port budgets of section 6 count from the mean arrival, so the top
balances its tree to that point. The neighbours' registers must see the
edge when the block's registers do on average, which puts the block's
``clk`` pin one mean insertion delay ahead of them. The timing views
give the tree from the pin itself, without the driver and without
derates, as the rising clock-tree path listed below (route-13).

======  ================  ================
Corner  Shortest path     Longest path
======  ================  ================
SS      204.2 ps          269.8 ps
TT      160.7 ps          208.4 ps
FF      135.2 ps          173.1 ps
======  ================  ================

Each macro has a clock leaf buffer of its own, driven from the net of
the nearest ungated register leaf. The four macros are clocked 23.5 to
28.7 ps after the flop mean at SS (route-13, own clock check, an
estimate, because the macro's clock pin comes from its typical view).

The flow's clock leaf stage, between closure and finish, takes every
register leaf whose slowest clock pin has more than 55 ps of slew at TT,
moves its driver to the free site nearest the centroid of its registers
and routes the driver's nets again. In route-13 it moved one driver, the
``BUFx12_ASAP7_75t_L`` of a leaf of lane 0's gated fold clock
(``clknet_4_2_0_g_lane[0].u_lane.fold_clk``, 20 registers), from 34.9 um
to 1.3 um from that centroid. The leaf's wire shrank from 65.6 to
35.7 um, and its slowest clock pin went from 70.7 ps to 20.9 ps at TT
(route-13, signoff-38). The slowest clock transition at any flop is now
34.4 ps at TT, at ``g_lane[0].u_lane.last_value[0]_reg`` on another
leaf, against a limit of 60 ps (signoff-38). The clock transitions are
made inside the block and ask nothing of the top's clock.

4.3 Clock Gates
---------------

The RTL has 29 clock gates, 12 in each lane, 2 in the sequencer and 3
in the result unit. Before the tree is built, the 9 gates with more
than 160 sinks are split by place into copies with the same enable, so
that the layout holds 51 ``ICGx2_ASAP7_75t_L`` cells: 19 in each lane,
6 in the sequencer and 7 in the result unit (route-13). Their clock
pins are reached 60.3 to 127.3 ps before the flop mean at SS (route-13,
own clock check). The port registers are on ungated branches. Every
gate takes its test enable from ``scan_en`` and passes the clock while
``scan_en`` is high, and reset forces every enable on. The top needs no
clock gate for the block, and the clock must run during reset.

5 Reset
=======

5.1 Synchronizer
----------------

``rst_n`` is active low and asynchronous to ``clk``, and it enters
only the two-stage reset synchronizer. The synchronizer's flops are
scan flops, which have no asynchronous reset, so the assertion of
``rst_n`` passes the two stages exactly as its release does. Neither
edge reaches a register asynchronously. The synchronized reset reaches
each unit through one more register stage, and every control register
has a synchronous reset. ``rst_n`` must be low for at least two
cycles, with the clock running.

Let edge F be the first rising edge of ``clk`` that samples ``rst_n``
low, and edge E the first that samples it high. The block is in reset
from edge F + 3 and accepts words again from edge E + 3 (specification,
section 10.3). Words sampled before edge F + 3 are still processed, and
any that have not left by then are lost, as are every record and
read-back in progress.

The path from ``rst_n`` to the first stage is bounded to one period
and has no hold check. It met that bound with 570.5 ps to spare at SS
(signoff-38). Because each instance synchronizes its own reset,
the four instances can leave reset in different cycles.

5.2 Ports in Reset
------------------

The behaviour of each port in reset and after it is listed below, as
the RTL implements it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - In reset
     - After reset
   * - ``acq_valid``, ``acq_data``
     - Words and configuration packets sampled at edge F + 3 and later
       are dropped.
     - Words sampled at edge E + 3 and later are accepted.
   * - ``res_ready``
     - Ignored. The ready freeze is held at not frozen.
     - No effect while ``res_valid`` is low.
   * - ``pt_valid``
     - Low from the cycle after edge F + 3.
     - Low until the first word sampled at edge E + 3 or later leaves,
       five cycles after it. The earliest is the cycle after edge
       E + 7.
   * - ``pt_data``
     - Undefined, because the data stages have no reset.
     - Undefined while ``pt_valid`` is low.
   * - ``res_valid``
     - Low from the cycle after edge F + 3.
     - Low until the first read-back or record beat.
   * - ``res_data``
     - Undefined.
     - Undefined while ``res_valid`` is low.
   * - ``scan_out``
     - Follows the last flop of its chain (section 7).
     - Follows the last flop of its chain. It is unknown after power-up
       and carries nothing outside shift.

No port accepts a transfer while the logic behind it is in reset.

6 Timing
========

6.1 Modes and Corners
---------------------

The sign-off times the block in two modes with extracted parasitics
at SS, TT and FF (signoff-38). Both modes use a setup uncertainty of
27 ps, a hold uncertainty of 8 ps and OCV derates of 5% on cells and
nets. The macro takes 10%, because it has a typical view only. The
modes are listed below.

======  =========  ============  ================================================
Mode    Period     ``scan_en``   Use
======  =========  ============  ================================================
func    888.8 ps   0             Functional operation and scan capture
shift   10 ns      1             Scan shift at 100 MHz
======  =========  ============  ================================================

The worst internal slacks of the block in ``func`` are +17.6 ps of
setup at SS, from ``u_sequencer.record_state[2]_reg`` to
``u_config.abandoned_records[14]_reg``, the count of abandoned records,
and +23.5 ps, +11.6 ps and +7.3 ps of hold at SS, TT and FF
(signoff-38). At every corner the worst hold path runs from
``g_lane[0].u_lane.pending_upper[17]_reg``, on the fold clock leaf of
section 4.2, through one inverter to
``g_lane[0].u_lane.u_fold_ram.macro_write_data[49]_reg``. It passes
through no macro.

6.2 Boundary Conditions and Port Budgets
----------------------------------------

The block was timed against the neighbours below, and these are the
only assumptions that it makes of them. The driver of ``clk`` is given
in section 4.1. Every budget counts from the mean clock arrival at the
block's flops (section 4.2). An input budget is the latest (max) and
earliest (min) arrival of the data after the clock, and an output
budget is the time that the receiver needs before the next edge (max)
and after the edge (min).

==================================  ==========================================================
Condition                           Value
==================================  ==========================================================
Driver of every input but ``clk``   ``BUFx2_ASAP7_75t_L``
Load on every output                4 fF
Input pin loads on that driver      0.72 to 1.17 fF, ``scan_en`` 1.37 fF, at SS (route-13)
Hold given by the neighbours        Inputs may change from the mean clock arrival on (0 ps
                                    minimum input delay)
Hold needed by the neighbours       Outputs may change from the mean clock arrival on (0 ps
                                    minimum output delay)
==================================  ==========================================================

The budgets of each mode and the worst slacks measured against them in
``func`` are listed below (signoff-38). Setup is given at SS,
where it is least, and hold at every corner. The sign-off lists only
the worst path into each endpoint, so every port group was also timed
from its ports in a session on the final database with the hand-off
SDC of each corner (route-13). That session found no worse path than
the sign-off lists.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 14 11 9 9 9

   * - Ports
     - Direction
     - func, min / max
     - shift, min / max
     - Setup, SS
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - ``acq_valid``, ``acq_data``
     - input
     - 0 / 355 ps
     - 0 / 355 ps
     - 256.4 ps
     - 31.3 ps
     - 20.1 ps
     - 9.2 ps
   * - ``res_ready``
     - input
     - 0 / 485 ps
     - 0 / 485 ps
     - 84.6 ps
     - 58.5 ps
     - 36.3 ps
     - 24.1 ps
   * - ``pt_valid``, ``pt_data``
     - output
     - 0 / 445 ps
     - 0 / 445 ps
     - 256.1 ps
     - 98.2 ps
     - 66.2 ps
     - 47.6 ps
   * - ``res_valid``, ``res_data``
     - output
     - 0 / 400 ps
     - 0 / 400 ps
     - 295.3 ps
     - 94.9 ps
     - 65.0 ps
     - 47.9 ps
   * - ``scan_in``
     - input
     - 0 / 266.6 ps
     - 0 / 3 ns
     - 364.1 ps
     - 34.7 ps
     - 20.1 ps
     - 10.6 ps
   * - ``scan_out``
     - output
     - 0 / 266.6 ps
     - 0 / 3 ns
     - 400.0 ps
     - 76.0 ps
     - 52.0 ps
     - 37.9 ps
   * - ``rst_n``
     - input
     - 888.8 ps, no hold
     - 10 ns, no hold
     - 570.5 ps
     -
     -
     -

The scan ports take 30% of the period in each mode, which keeps them
timed in ``func``. In ``shift`` the scan ports have 6,741.9 ps of setup
slack at ``scan_in`` and 6,777.8 ps at ``scan_out`` at SS, and every
hold slack equals that of ``func`` (signoff-38). ``scan_en`` has
the scan budget in the SDC, but it is held constant by case analysis in
both modes. Its change between shift and capture is therefore not timed
in the block, and the top must time it.

6.3 Margins at the Top
----------------------

A top's flat timing reads hold inside a block 4 to 6 ps worse than
timing the block alone. The block therefore closes hold to at least
+6 ps at SS, TT and FF at every internal endpoint and at every input
port with the budgets' minimum input delay of 0 ps (section 6.1), and
the neighbours need to give no more than the budgets of section 6.2.
The top must keep the following margins:

- Hold across the boundary is timed at the top, with the block's views
  or with its netlist and SPEF, at least at FF and SS.
- The packetizer's path across the channel meets the 485 ps budget of
  ``res_ready`` in full, because the block has only 84.6 ps of setup
  slack at SS on that port.
- Where the top times the block with the Liberty views, it reads each
  corner's late view with ``read_liberty -max`` and its early view with
  ``read_liberty -min``. The early views carry the early clock-to-output
  of every output, and the views check found the views within 0.4 ps of
  flat timing on setup and hold at every port (section 9). No extra
  hold margin is needed for the views' arcs.
- The top applies its own OCV derates to the block's arcs, because the
  views carry none.

6.4 Path Group stall_broadcast
------------------------------

The stall and broadcast registers (``gap_freeze``, ``ready_freeze`` and
the ``bcast_`` registers) start a path group of their own,
``stall_broadcast``, which fans out to every lane and macro. Its worst
slacks are listed below (route-13, own path group report on the final
database and its SPEF).

======  =========  =========  =========
Corner  Setup      Hold       Endpoints
======  =========  =========  =========
SS      +17.7 ps   +29.8 ps   1,593
FF      +404.4 ps  +9.9 ps    1,593
======  =========  =========  =========

No port is in this group, and it asks nothing of the top. Its
constraint file finds the registers by name and stops with an error
when none matches. It is therefore read only with the block's netlist,
never against the Liberty views.

6.5 Clock Latency in the Hand-Off Constraints
---------------------------------------------

The sign-off SDCs count the port budgets from the clock arrival at one
reference register, whose arrival midway between early and late is
nearest the mean of all flops. The sign-off command's SDC procedures
find that register on the block's netlist and parasitics, so those SDCs
cannot be read at the top without them. The hand-off SDCs,
``cumbia_pre_<mode>_<corner>.sdc`` for each mode and corner, are the
sign-off SDCs as they ran, with the reference register's early and late
arrival at that corner, derated, written into every port delay as a
number. The references are listed below (route-13).

======  ======  ==================================================  ==========  ==========
Mode    Corner  Reference register                                  Early       Late
======  ======  ==================================================  ==========  ==========
func    SS      ``g_lane[0].u_lane.u_sum_ram.skid_data[45]_reg``    235.576 ps  274.491 ps
func    TT      ``u_result.beat_best_lag[5]_reg``                   181.384 ps  210.166 ps
func    FF      ``g_lane[0].u_lane.fit_coefficient[12][18]_reg``    150.346 ps  174.179 ps
shift   SS      ``g_lane[0].u_lane.u_sum_ram.skid_data[45]_reg``    235.576 ps  274.491 ps
shift   TT      ``u_result.beat_best_lag[5]_reg``                   181.384 ps  210.166 ps
shift   FF      ``g_lane[0].u_lane.fit_coefficient[12][18]_reg``    150.346 ps  174.179 ps
======  ======  ==================================================  ==========  ==========

At SS in ``func``, for example, the acquisition inputs get a maximum
input delay of 629.491 ps (355 + 274.491) and a minimum of 235.576 ps
from the edge at the ``clk`` port. A top that times the block with the
views and these SDCs therefore counts the budgets from the same point
as the sign-off did.

In ``shift`` the reference register is the one of ``func``, since
every clock gate passes the clock while ``scan_en`` is high. The views
check holds the hand-off SDCs to the slack that the sign-off run lists
for every port path, in both modes and at every corner. On route-13
it found every port path within 0.01 ps of signoff-38 (section 9). The
``stall_broadcast`` group is copied into the hand-off SDCs with its
registers by name, so they too need the block's netlist wherever that
group is read.

7 Scan
======

The 6,786 chained flops form eight chains, from ``scan_in[i]`` to
``scan_out[i]``, all on the west edge. The flops are split into eight
horizontal bands of equal count, chain 0 in the southmost band, and
each chain runs through four stripes of its band, east and west in
turn, so that it starts and ends near the west edge (specification,
section 13.4). The 72 spare flops are in no chain (section 8). The
chains are listed below with their end flops and wire length from the
flow's chain report, and the polarity at ``scan_out`` (route-13).

.. list-table::
   :header-rows: 1
   :widths: 7 7 10 9 34 33

   * - Chain
     - Flops
     - Length
     - Polarity
     - First flop, at ``scan_in``
     - Last flop, at ``scan_out``
   * - 0
     - 848
     - 1,866.5 um
     - true
     - ``g_lane[0].u_lane.fit_coefficient[2][18]_reg``
     - ``g_lane[0].u_lane.fit_coefficient[5][10]_reg``
   * - 1
     - 849
     - 1,857.7 um
     - inverted
     - ``g_lane[0].u_lane.fit_coefficient[8][10]_reg``
     - ``g_lane[0].u_lane.bcast_transform[14]_reg``
   * - 2
     - 848
     - 1,772.6 um
     - true
     - ``u_sequencer.inplace_pair[5]_reg``
     - ``u_sequencer.readout_delay[1][20]_reg``
   * - 3
     - 848
     - 2,001.8 um
     - true
     - ``u_sequencer.readout_delay[3][20]_reg``
     - ``u_config.rec_agg_state[19]_reg``
   * - 4
     - 848
     - 2,037.2 um
     - true
     - ``u_sequencer.arrived[95]_reg``
     - ``u_sequencer.arrived[202]_reg``
   * - 5
     - 848
     - 1,930.8 um
     - true
     - ``u_pass.stage_data[42]_reg``
     - ``u_sequencer.arrived[42]_reg``
   * - 6
     - 848
     - 2,169.8 um
     - true
     - ``g_lane[1].u_lane.fit_coefficient[8][9]_reg``
     - ``g_lane[1].u_lane.fit_coefficient[6][12]_reg``
   * - 7
     - 849
     - 1,905.8 um
     - inverted
     - ``g_lane[1].u_lane.fit_coefficient[7][13]_reg``
     - ``g_lane[1].u_lane.fit_coefficient[6][18]_reg``

The ``SDFH`` flop has only an inverted output, so the data inverts at
every flop. A chain of odd length delivers its data inverted at
``scan_out``, and one of even length delivers it true. The scan
simulation of the final netlist traced all 6,786 chained flops into the
eight chains, found none of the 72 spare flops in a chain, and compared
2,054 bits at ``scan_out`` over 1,105 shift cycles with no mismatch
(route-13). It runs at logic level without delays, so capture cycles
are not simulated and shift timing rests on the sign-off's ``shift``
mode.

The chains are handed off as ``cumbia_pre.scandef``, a DEF file with a
``SCANCHAINS`` section that the flow writes from the final database.
Each chain starts at ``PIN scan_in[i]``, lists its flops in shift order
as ``ORDERED`` with ``( IN SI ) ( OUT QN )``, and stops at
``PIN scan_out[i]``, in a partition of its own. Comment lines give the
number of inversions from ``scan_in`` to ``scan_out`` and the polarity
of each chain, and the scan enable. The chains were stitched by place
after the clock tree, and hold was repaired on that order, so a top
must keep the order and may not move flops between chains. The scan
simulation traced each chain in the final netlist and found it equal
to the description in ports, order and inversions.

Shift runs in the ``shift`` mode, with ``scan_en`` high and a 10 ns
period. The longest chain takes 849 shift cycles, 8.49 us at 100 MHz.
Test insertion at the top must allow for the following:

- ``scan_en`` is active high. It drives the scan enable of every chained
  flop and the test enable of every clock gate.
- The scan pins lie on the west edge, between y = 3.276 and 36.880 um,
  on the side of the deinterleaver.
- The four macros are not scanned and have no test logic of their own,
  so test generation takes them as black boxes with unknown read data.
  The SRAM wrappers' read registers are scan flops.
- ``rst_n`` reaches only the first stage of the reset synchronizer,
  which is a scan flop, and every reset inside is synchronous. The
  chains therefore control the reset during test. No chain ends on the
  first synchronizer stage.
- ``scan_out`` is wired to the last flop of each chain in every mode.
  Outside shift it carries functional data, which the top must ignore.
- The spare flops hold their data, scan-in and scan-enable pins low and
  are not in any chain, so they take a constant in test. A spare flop
  taken into use by a metal-only change stays outside the chains.

8 Spare Cells
=============

The block carries 22 clusters of spare cells for metal-only changes
after tape-out, 484 cells in all: 412 gates and 72 ``SDFHx1`` flops.
Each cluster holds 22 cells and one ``TIELOx1`` cell that drives every
spare input in the cluster. A unit gets one cluster for every 1,800 of
its cells, placed at the centroids of a split of its cell positions,
which gives eight clusters in each lane, four in the result unit and
two in the sequencer. A lane cluster holds 19 gates for datapath
patches and 3 flops, and a result or sequencer cluster 18 gates for
control patches and 4 flops. The mix of gates is given in the
specification, section 13.6.

The clusters are listed below with the mean position of their cells
from the south-west corner in R0, in the final database (route-13).
Every spare cell is FIRM from the moment it is placed, and the spare
check found all 506 cells of the clusters, tie cells included, at the
positions of the placement stage's spare report.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - Cluster
     - Unit
     - Centre x
     - Centre y
     - Gates
     - Flops
   * - ``spare_lane0_0``
     - Lane 0
     - 19.4 um
     - 27.9 um
     - 19
     - 3
   * - ``spare_lane0_1``
     - Lane 0
     - 38.8 um
     - 24.9 um
     - 19
     - 3
   * - ``spare_lane0_2``
     - Lane 0
     - 49.0 um
     - 55.1 um
     - 19
     - 3
   * - ``spare_lane0_3``
     - Lane 0
     - 75.1 um
     - 23.2 um
     - 19
     - 3
   * - ``spare_lane0_4``
     - Lane 0
     - 109.3 um
     - 23.7 um
     - 19
     - 3
   * - ``spare_lane0_5``
     - Lane 0
     - 107.7 um
     - 47.7 um
     - 19
     - 3
   * - ``spare_lane0_6``
     - Lane 0
     - 123.2 um
     - 28.5 um
     - 19
     - 3
   * - ``spare_lane0_7``
     - Lane 0
     - 135.1 um
     - 45.4 um
     - 19
     - 3
   * - ``spare_lane1_0``
     - Lane 1
     - 17.6 um
     - 95.5 um
     - 19
     - 3
   * - ``spare_lane1_1``
     - Lane 1
     - 38.5 um
     - 96.7 um
     - 19
     - 3
   * - ``spare_lane1_2``
     - Lane 1
     - 60.3 um
     - 56.1 um
     - 19
     - 3
   * - ``spare_lane1_3``
     - Lane 1
     - 82.6 um
     - 56.5 um
     - 19
     - 3
   * - ``spare_lane1_4``
     - Lane 1
     - 74.6 um
     - 103.7 um
     - 19
     - 3
   * - ``spare_lane1_5``
     - Lane 1
     - 71.9 um
     - 76.7 um
     - 19
     - 3
   * - ``spare_lane1_6``
     - Lane 1
     - 105.8 um
     - 72.3 um
     - 19
     - 3
   * - ``spare_lane1_7``
     - Lane 1
     - 113.7 um
     - 100.4 um
     - 19
     - 3
   * - ``spare_result_0``
     - Result
     - 95.9 um
     - 67.7 um
     - 18
     - 4
   * - ``spare_result_1``
     - Result
     - 119.0 um
     - 73.6 um
     - 18
     - 4
   * - ``spare_result_2``
     - Result
     - 136.9 um
     - 67.0 um
     - 18
     - 4
   * - ``spare_result_3``
     - Result
     - 135.8 um
     - 93.0 um
     - 18
     - 4
   * - ``spare_sequencer_0``
     - Sequencer
     - 15.5 um
     - 65.3 um
     - 18
     - 4
   * - ``spare_sequencer_1``
     - Sequencer
     - 41.2 um
     - 54.9 um
     - 18
     - 4

The spare gates and the tie cells carry dont_touch, so no repair
resized or removed them. The spare flops have their clock pins on
ungated leaves of the register tree, so they are clocked and timed
like any register, and their data, scan-in and scan-enable pins are
tied low.

A metal-only change uses a cluster near the logic that it patches, as
follows:

- The metal from the cluster's tie cell to each input that the change
  needs is cut, and the unused inputs stay tied low.
- The inputs and the output are connected by metal to the nets of the
  patch, and the nets that the patch replaces are cut where they leave
  their old drivers.
- The changed nets are routed again on M1 to M7 and the block is
  extracted and timed again at every corner, with the views made again.
- A spare flop is already clocked, so only its ``D`` pin is cut from
  the tie and connected. It has only an inverted output (``QN``), and it
  stays out of the scan chains.

No spare cell is in use in release 1.3, and all 506 are at their
places, which the spare check confirms. The configuration registers and
the pattern lock, 3,390 cells together at placement (route-13), have no
cluster of their own, so a later change to them reaches into a cluster
of a lane or of the sequencer.

9 Views
=======

``make block-views`` writes the views from the final database of the
block's flow and from a SPEF extracted from it with the flow's own
extraction. ``make block-handoff`` then compares the timing views and
hand-off SDCs with flat timing, checks the abstract and the Liberty
views physically, and compares the abstract with route-07's
(section 10). For release 1.3 the views were written from route-13's
final database and SPEF and checked in the same way. Each view, what it
was checked against and what was not checked are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - View
     - Made from
     - Checked against
     - Not checked
   * - ``cumbia_pre.gds``
     - The final GDS, with fill
     - Sign-off DRC (the kit's deck) and LVS, and the GDS against the
       database (signoff-38)
     - DRC outside the 42 of 208 windows that the deck drew, the 17
       rules that stock blocks break too, the macros' interiors (black
       boxes), and devices, which the kit's LVS does not extract
   * - ``cumbia_pre.lef``
     - Abstract of the final database: M1 to M7 obstructed by the
       block's shapes with gaps of under eight routing pitches (M1 to
       M4) or four (M5 to M7) closed, open around each signal pin, its
       own wire up to its first via (a pin shape) and its keep-out; M8
       obstructed by its straps, the M9 straps as ``VDD`` and ``VSS``
       pins (558 KB, 12,505 rectangles)
     - Pin access by the detailed router on every signal pin, and a top
       M9 grid on every supply strap, in a one-instance top in R0 and
       MX
     - A full top-level route, and the pins against the GDS
   * - ``cumbia_pre_SS.lib``, ``cumbia_pre_TT.lib``,
       ``cumbia_pre_FF.lib``
     - Late timing model of each corner from the final netlist and
       SPEF, in a session of its own, without a driving cell or
       derates, with ``scan_en`` free
     - Flat timing at each corner, on setup and hold of every port in
       the 8 port groups, with the early views read beside them; the
       ``pg_pin`` groups, related supply pins and outline area
     - OCV, and the ``func`` and ``shift`` modes apart
   * - ``cumbia_pre_SS_early.lib``, ``cumbia_pre_TT_early.lib``,
       ``cumbia_pre_FF_early.lib``
     - The late view of the corner, with each output's clock-to-output
       arcs moved to its early arrival. A top reads it with
       ``read_liberty -min``.
     - As the late views, where it sets the hold rows of the outputs
     - As the late views
   * - ``cumbia_pre_func_SS.sdc`` to ``cumbia_pre_shift_FF.sdc``
     - The sign-off SDCs of each mode as they ran at each corner, with
       the reference latency as numbers (section 6.5)
     - The sign-off run's own slack of every port path that it lists,
       timed from the same start to the same end, at each corner and
       in each mode
     - Reading at the top without the block's netlist, which the
       ``stall_broadcast`` group needs
   * - ``cumbia_pre.v``
     - The final netlist
     - Equivalence with the synthesized netlist and the RTL, with every
       compare point proved, and the testbench runs on the netlist
       (signoff-38)
     - Equivalence with ``scan_en`` high and at ``scan_out``, capture
       cycles, and timing in simulation
   * - ``cumbia_pre.scandef``
     - The chains traced in the final database (section 7)
     - The chains traced in the final netlist by the scan simulation
     - Use by a test tool
   * - ``cumbia_pre.spef``
     - Extraction of the final database, one set of RC rules for every
       corner
     - Used by the views check on the flat side
     - Corner-specific parasitics, which the kit does not provide

The views check compares the setup and hold slack of every port of
the 8 port groups (acquisition, result ready, reset, scan enable, scan
input, pass-through, result and scan output) at SS, TT and FF with flat
timing, and each hand-off SDC with the sign-off run's figures on every
port path that the sign-off lists, with a tolerance of 3 ps. A row that
neither side times (the hold of ``rst_n``, and ``scan_en``, which the
sign-off SDCs hold constant) counts as not timed. Its results on
route-13's views, against signoff-38's port paths, are listed below.

===============================================  ========================  ======================================
Comparison                                       Largest difference        Result
===============================================  ========================  ======================================
Views against flat timing                        0.39 ps, on output ports  Pass, 48 of 48 rows
Hand-off SDCs against the sign-off's port paths  0.01 ps                   Pass, 3,032 port paths in 78 rows,
                                                                           18 rows not timed
Abstract and Liberty views, physical                                       Pass, 207 of 207 pins with access in
                                                                           R0 and in MX, 23 of 23 straps joined
                                                                           in both, 6 of 6 Liberty views
===============================================  ========================  ======================================

The input rows of the views agree with flat timing within 0.01 ps, and
every larger difference lies on the outputs' clock-to-output.

The planted faults of the views check were not run on route-13's
views. On release 1.2's views a fault with the SS early view replaced
by a copy of the late view failed the check on the hold rows of the
three output groups (checks-06). A top that read only the late views
would see that much hold slack too many on the outputs. Another, with
the scan inputs of the shift SDC at SS held 20.7 ps later, failed on
the scan input rows, and release 1.0's shift SDCs fail on every setup
row of ``shift`` (run handoff-01).

The physical part of the check places the abstract in a one-instance
top with 8.64 um of margin, in R0 and in MX, and fails on any signal
pin without an access point within the keep-out depth (0.5 um) of the
block's edge, on an obstruction over a pin, on a supply strap that no
top strap of its own net touches or that one of the other net touches,
and on a Liberty view without the ``pg_pin`` groups, the related supply
pins or the outline area. Four planted faults failed it on release
1.2's views (checks-06): an obstruction over ``clk``, release 1.0's M9
obstruction over the straps, the old area in the SS view, and the
abstract written with the keep-out boxes obstructed, which left the 102
M6 pins without access in MX. In R0 the same fault left every pin
reachable along its own track, so that fault is caught in MX alone. On
route-13's abstract every pin has access in both orientations, 207 of
them on their own track in R0 and 105 in MX.

The abstract gives the block's metal as closed regions, not shape by
shape, so a top reads it quickly (0.02 s for route-13's, against
1.3 s for release 1.1's 62 MB). A top router can still use the gaps
wider than the closing on M3 to M7, and may not route through the
block on M1 and M2, which are 93% covered (route-13).

The macro has one typical Liberty view, which the sign-off derates by
10% at every corner. The figures that rest on it are estimates: the
macro power and the total power (section 3.2), the static IR drop
(section 3.3), the clock arrival at the macros (section 4.2) and the
timing of every internal path through a macro. The port arcs of the
timing views start or end at the port registers and pass through no
macro.

10 Changes in Release 1.3
=========================

Release 1.3 changes one rule of the block's behaviour. A ``LOCK_POLY``
write presented before the last UI of a folding record abandons the
record in the cycle in which the write is decoded, so ``EVENTS``
[31:16] has counted the record and ``STATUS`` [3:2] reads zero before
the next packet is decoded. A read of either register, or a clear of
``EVENTS``, in the next packet therefore comes after the abandon. In
release 1.2 the abandon reached ``STATUS`` one cycle and ``EVENTS`` two
cycles after the decode, so a read or clear in the next packet came
before it. Which record is abandoned, and every other rule, is as in
release 1.2 (specification, section 6.6 and revision history, and the
interface document, section 3.1). The ``STATUS`` clear of release 1.2
is now built by the flow from the RTL like any other logic, so every
spare cell is free again (section 8).

Release 1.3 is laid out again from its RTL by the block's flow
(route-13), on route-07's outline and with its pin placement and supply
straps. ``make block-compare``, the last step of
``make block-handoff``, writes the abstract of route-07's database with
the same writer and compares its outline, its supply pins and the
shapes of every signal pin on the outline with release 1.3's abstract.
On route-13 the comparison passes. The outline (150.552 x 120.420 um),
all 209 pins (207 signal pins and ``VDD`` and ``VSS``) with their
direction, use and layer, the shape of every signal pin at the edge,
and every supply strap are equal, so the pin plan is route-07's. The
second shape of a pin, the block's own wire from the pin to its first
via (section 2.2), belongs to the new routing and has another length on
80 signal pins: 14 of ``acq_data``, 24 of ``pt_data``, 39 of
``res_data``, ``acq_valid``, ``res_valid`` and one of ``scan_in``.
Those shapes reach 0.6 to 3.2 um from the edge, against 0.6 to 4.0 um
in route-07. A top's wire ends on the pin at the edge and never reaches
them. The obstructions of every layer but M8 differ, as expected of a
new routing (route-13).

The views change as listed below.

=========================  =====================================================================
View                       Change from release 1.2
=========================  =====================================================================
``cumbia_pre.v``           New netlist of 47,099 cells (47,116 before), synthesized, placed
                           and repaired from release 1.3's RTL
``cumbia_pre.spef``        New extraction of the new routing
``cumbia_pre.gds``         New layout inside route-07's outline, pins and supply straps
``cumbia_pre.lef``         Same outline, pin positions and supply pins, with new own-wire
                           shapes on 80 signal pins and new obstructions on M1 to M7
Liberty views              New port arcs and clock-tree paths, ``clk`` capacitance 19.4 fF
                           at SS against 18.3 fF
Hand-off SDCs              New reference register and latency at every corner (section 6.5)
``cumbia_pre.scandef``     New chain order, 6,786 flops against 6,788
=========================  =====================================================================

For the top this means the following:

- Every view must be taken again. None of release 1.2's views, and no
  timing of release 1.2's views at the top, holds for release 1.3.
- The pin plan is unchanged. The outline, the position, layer and
  order of every pin, the keep-outs and the supply straps are
  route-07's, so the top's floorplan and grid can stay, and its routes
  to the pins need only be checked again against the new abstract.
- The timing figures changed. At SS the mean insertion delay is
  255.0 ps against 248.4 ps, the port registers lie up to 20.3 ps from
  it against 11.9 ps, and ``res_ready`` keeps 84.6 ps of setup slack
  against 67.7 ps. The worst hold slack at FF is 9.2 ps on the
  acquisition inputs against 19.0 ps (sections 4.2 and 6.2).
- The power rises to 48.8 mW and the static drop to 1.27% on ``VSS``,
  which leaves the top 1.73% of the 3% on that rail, against 2.15% on
  ``VDD`` before (section 3.3).
- The chains must be taken from the new scan description, since the
  order and the flops of each chain changed (section 7).

11 Four-Lane Derivative
=======================

``cumbia_pre_4lane`` is the engine at four lanes with eight macros, on
an outline of its own (specification, section 17). It is a separate
hard macro with its own views, all with the cell name
``cumbia_pre_4lane``. Its ports, their widths, budgets and electrical
assumptions, the clock, the modes, the reset and the register map are
the block's, so sections 4 to 7 apply to it as written except where
this section gives its own figures. What a user of its function sees
differently is listed in the interface document, section 4:
``STATUS`` [6:4] reads 4, one record gives the four phases, and lanes 2
and 3 take result bits 79:40 of a tap beat. Only ``res_data[89]`` is
constant in every beat kind. The figures below come from run
four-route-09, the layout of release 1.3's RTL, its sign-off
signoff-40 and the own checks on that layout. The derivative is not
signed off: signoff-40 passes, but the project's own floorplan check
fails on this layout, because the sequencer is placed west of its
planned band (specification, section 17.4).

11.1 Outline and Macros
-----------------------

==================  ====================================================
Quantity            Value
==================  ====================================================
Die outline         200.502 x 160.380 um, 32,156.5 um\ :sup:`2`, 1.2502 : 1
Core                195.102 x 156.060 um, from (2.700, 2.160) um
Macros              eight ``fakeram_256x64``, two rows flush with the
                    south and north core edges, the north row mirrored so
                    that every macro's pins face the middle band
Standard cells      83,684 in the final netlist, 5,046 of them hold
                    buffers and 37 SLVT, plus 4,294 tap cells
Flops               11,085 scan flops in the chains and 140 spare flops
Clock gates         92 ``ICGx2_ASAP7_75t_L``
==================  ====================================================

The cell counts are read from four-route-09's final database; signoff-40
gives the same 83,684 placed cells. The die is 1.77 times the block's.
A top that held four blocks in 72,518 um\ :sup:`2` needs 128,626
um\ :sup:`2` for four derivatives.

11.2 Pins and Layers
--------------------

The pins keep the block's edges, layers, order, sizes and keep-outs
(section 2), spread over the taller edge. Positions are pin centres
from the south-west corner in R0, read from four-route-09's final
database; the west pins span x = 0 to 0.084 um and the east pins
x = 200.418 to 200.502 um.

====================  ====  ===================  ==========  ==========  ==========
Group                 Edge  Layer                First y     Last y      Pitch
====================  ====  ===================  ==========  ==========  ==========
``scan_in[7:0]``      west  M4 even, M6 odd      3.276 um    18.960 um   2.241 um
``scan_out[7:0]``     west  M4 even, M6 odd      21.180 um   36.880 um   2.243 um
``scan_en``           west  M4                   39.084 um
``rst_n``             west  M6                   41.360 um
``clk``               west  M4                   43.596 um
``acq_valid``         west  M4                   45.468 um
``acq_data[43:0]``    west  M6 even, M4 odd      47.056 um   114.876 um  1.577 um
``pt_valid``          east  M4                   45.468 um
``pt_data[43:0]``     east  M6 even, M4 odd      47.056 um   114.876 um  1.577 um
``res_ready``         east  M4                   115.884 um
``res_valid``         east  M6                   116.304 um
``res_data[95:0]``    east  M4 even, M6 odd      116.748 um  158.032 um  0.435 um
====================  ====  ===================  ==========  ==========  ==========

The scan, reset and clock pins stand where the block has them, the
acquisition and pass-through pins span the derivative's middle band,
and the result pins lie beside its north macro row. Signals use M1 to
M7 as in the block, and signoff-40 finds no signal net above M7; M8
and M9 carry only the power mesh. The views check places the abstract
in R0 and MX and finds access to all 207 signal pins in both.

11.3 Supply
-----------

``VDD`` and ``VSS`` are M9 straps 1.6 um wide from y = 2.151 to
158.229 um, at the block's pitch. The table gives the west edges of
the first and last strap, read from four-route-09's final database:

=======  ======  ============  ===========  ==========
Net      Straps  First x       Last x       Pitch
=======  ======  ============  ===========  ==========
``VSS``  15      5.1 um        184.3 um     12.8 um
``VDD``  15      8.3 um        187.5 um     12.8 um
=======  ======  ============  ===========  ==========

The grid under the straps is the block's (section 3.1). One instance
draws 90.06 mW on the testbench's workload in ``func`` at TT, with
100% of the pins annotated (signoff-40, estimate):

=============  ========  ===========================
Group          Power     Run
=============  ========  ===========================
Clock network  12.9 mW   signoff-40
Sequential     14.1 mW   signoff-40
Combinational  5.7 mW    signoff-40
Macros         57.4 mW   signoff-40, estimate
Total          90.1 mW   signoff-40, estimate
=============  ========  ===========================

Signoff-40 also splits the power into 48.6 mW internal, 8.3 mW
switching and 1.2 mW leakage power; these three sum to 58.1 mW, and the
rest of the total, 32.0 mW, equals the stated 4 mW of each of the
eight macros. Its static drop with every strap held at the supply is
0.825% on ``VDD`` (5.77 mV) and 0.830% on ``VSS`` (5.81 mV), both worst
at lane 2's partial-sum memory, ``g_lane[2].u_lane.u_sum_ram.u_macro``,
at (91.3, 137.0) um on ``VDD`` and (91.3, 137.4) um on ``VSS``. That
leaves the top 2.175% on ``VDD`` and 2.170% on ``VSS`` of the 3% per
rail. Both figures are estimates, because the macro has a typical view
only.

11.4 Clock
----------

``clk`` is on M4 on the west edge at y = 43.596 um, as in the block.
It drives two ``BUFx24_ASAP7_75t_L`` cells, ``delaybuf_14_clk`` and
the tree root ``clkbuf_0_clk``. With the block's ``BUFx8_ASAP7_75t_L``
as the driver, the clock driver report (``make four-own-checks``, a
session for each corner, late derate) gives:

======  =========  ===============  ==================================
Corner  Load (fF)  Rise at the pin  Rise delay to the nearer buffer
======  =========  ===============  ==================================
SS      26.3       48.7 ps          23.6 ps
TT      26.7       26.4 ps          19.4 ps
FF      27.2       12.2 ps          17.7 ps
======  =========  ===============  ==================================

Of the load, 21.8 fF is wire, against 14.9 fF in the block. The root
buffer ``clkbuf_0_clk`` is reached at 46.8 ps with a rising transition
of 123.1 ps at SS, which the sign-off's clock slew limit does not cover
since it applies at the registers. The clock arrivals at the 11,225
register clock pins, midway between early and late with 5% OCV, are
listed below (own clock check; the mean and the port offset are also
signoff-40's):

======  ========  ==================  ========  ==================  ===============
Corner  Mean      Range               Spread    Early to late       Port offset
======  ========  ==================  ========  ==================  ===============
SS      314.8 ps  275.9 to 364.3 ps   88.5 ps   256.7 to 389.7 ps   36.1 ps
TT      244.4 ps  213.4 to 281.4 ps   68.0 ps   198.9 to 300.9 ps   27.2 ps
FF      204.4 ps  178.2 to 235.0 ps   56.8 ps   166.2 to 251.2 ps   22.2 ps
======  ========  ==================  ========  ==================  ===============

The mean insertion delay is 60 ps longer than the block's at SS, so a
top that holds both products balances each to its own mean. The port
offset is the largest distance of the 250 port registers from the
mean, at ``u_acquisition.cfg_address[3]_reg``, against 44.4 ps, which
leaves 8.3 ps at SS. The eight macros are clocked 19.1 to 45.3 ps
after the register mean at SS (an estimate, because the macro's clock
pin comes from its typical view), and the 92 clock gates 55.4 to
142.8 ps before it. The slowest clock transition at a register is
43.6 ps at TT, at ``u_sequencer.lane_command[68]_reg``, against a limit
of 60 ps (signoff-40); the flow's clock leaf stage found no leaf over
55 ps and moved no driver.

11.5 What Differs for the Top
-----------------------------

- The outline, the pin positions of section 11.2, the supply straps
  and the timing views are the derivative's own; the abstract, Liberty
  views, hand-off SDCs, netlist, SPEF, GDS and scan description are
  written by the block's targets from the derivative's layout
  (``make four-views``) and checked by the same views checks
  (``make four-handoff``).
- The port budgets of section 6.2 hold unchanged, counted from the
  derivative's own reference register in its hand-off SDCs.
- The power per instance is about 1.85 times the block's (90.06 mW in
  signoff-40 against 48.77 mW in signoff-38), and the grid over the
  larger die must feed 30 straps.
- The eight chains hold 11,085 flops, 1,385 to 1,387 each, on the
  block's scan pins; the scan description gives their order, and the
  own scan check shifts through all eight chains.
- The spare clusters cover the configuration registers and the
  pattern lock too (specification, section 17.6).

Run checks-05: own checks of release 1.1 and their faults
=========================================================

The own checks ran on route-07's final database and netlist as part of
``make release``, and ``make own-faults`` then ran each on a planted bad
input in the same build folder (8 threads, 1,085 s), where it must
fail. The views checks ran again after the abstract writer changed
(commit dba29b9), and so did the physical faults.

Results on route-07
-------------------

The table gives each check and what it read.

=====================  ==========================================  =====================================
Check                  Read                                        Result
=====================  ==========================================  =====================================
check-scan             6_final.v in Icarus, and the scan           8 chains of 848 or 849, 6,788 of 6,788
                       description                                 flops chained, no mismatch over 1,105
                                                                   shift cycles, equal to the description
check-reset-x          RTL, in Icarus with four-state values       897 cycles, 24 beats, no unknown
                                                                   control output after reset
check-floorplan        4_place.odb and 2_floorplan.odb             pass; every unit centroid in its band
check-spares           6_final.odb and the spare report            506 of 506 at their listed places, FIRM
check-clocks           6_final.odb and its SPEF, func constraints  pass at SS, TT and FF
report-stall           6_final.odb and its SPEF, func constraints  no failing endpoint at SS or FF
check-views            the views against flat timing, the          pass: 48 view rows within 0.39 ps,
                       hand-off SDCs against signoff-09's port     2,992 port paths within 0.01 ps
                       paths
check-views-physical   the abstract in a top in R0 and MX, the     pass: 207 of 207 pins with an access
                       Liberty views                               point, 23 of 23 straps joined
=====================  ==========================================  =====================================

Clock arrivals at SS: the 6,860 register clock pins lie between 221.6
and 265.7 ps (mean 248.4 ps, spread 44.1 ps), and between 204.6 ps
(earliest, early) and 285.3 ps (latest, late). The macros are clocked
11.2 to 16.5 ps after the register mean and the 51 clock gates 74.1 to
115.0 ps before it.

The ``stall_broadcast`` group (``runs/stall_broadcast-route-07.txt``):

.. code-block:: text

   stall_broadcast SS setup worst   +19.2 ps,  1577 endpoints,    0 failing
   stall_broadcast SS hold  worst   +29.4 ps,  1577 endpoints,    0 failing
   stall_broadcast FF setup worst  +401.7 ps,  1577 endpoints,    0 failing
   stall_broadcast FF hold  worst    +9.0 ps,  1577 endpoints,    0 failing

Planted faults
--------------

Every planted fault was caught. The new ones fail as follows.

.. code-block:: text

   description chain 3 (chain_3): first difference at flop 101 from scan_in[3]: u_sequencer.tap_kind[0]_reg in the netlist, u_sequencer.readout_delay[3][2]_reg in the description
   SCAN FAIL
   spare_lane0_0_tie: at (19.440, 28.620) um, listed at (19.386, 28.620) um
   SPARES FAIL
   SS     shift/sdc  scan_input    hold       40.94     61.64    20.71      8  FAIL
   VIEWS CHECK FAIL
   FAIL R0: 206 of 207 signal pins with access
   FAIL MX: 206 of 207 signal pins with access
   VIEWS PHYSICAL FAIL
   FAIL R0: 11 of 11 VDD straps under an obstruction
   FAIL R0: 12 of 12 VSS straps under an obstruction
   VIEWS PHYSICAL FAIL
   FAIL cumbia_pre_SS.lib: area 10335.244 against the outline 18129.4718
   VIEWS PHYSICAL FAIL

The description fault swaps two flops of chain 3 in a copy of the
description, the spare fault moves one tie cell by a site in memory,
and the shift fault holds the scan inputs of the SS shift SDC 20.7 ps
later. The three physical faults cover ``clk`` with an obstruction,
put release 1.0's whole-layer M9 obstruction over the straps, and give
the SS view the area of the model writer. The older faults fail as in
checks-04; the early-view fault fails on the three output hold rows by
14.3 to 15.6 ps.

Not covered by a fault: an abstract that keeps the layout's keep-out
boxes as obstructions. Such an abstract left 79 M6 pins without an
access point in MX in a trial, so the pin access part of the check
would catch it, but no planted fault shows it.

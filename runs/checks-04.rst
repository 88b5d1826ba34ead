Run checks-04: own checks of release 1.0 and their faults
=========================================================

The own checks ran on route-05's final database and netlist as part of
``make release``, and ``make own-faults`` then ran each on a planted bad
input in the same build folder (8 threads, 724 s), where it must fail.

Results on route-05
-------------------

The table gives each check and what it read.

===================  ==========================================  =====================================
Check                Read                                        Result
===================  ==========================================  =====================================
check-scan           6_final.v, kit cell models, in Icarus       8 chains of 848 or 849, 6,788 of 6,788
                                                                 flops chained, 72 spare flops in no
                                                                 chain, 1,105 shift cycles, no mismatch
check-reset-x        RTL, in Icarus with four-state values       897 cycles, 24 beats, no unknown
                                                                 control output after reset
check-floorplan      4_place.odb and 2_floorplan.odb             pass; every unit centroid in its band
check-clocks         6_final.odb and its SPEF, func constraints  pass at SS, TT and FF
report-stall         6_final.odb and its SPEF, func constraints  no failing endpoint at SS or FF
check-views          the hand-off views against flat timing      pass
===================  ==========================================  =====================================

Clock arrivals at SS: the 6,860 register clock pins lie between 222.1
and 265.0 ps (mean 248.4 ps, spread 42.9 ps), and between 205.0 ps
(earliest, early) and 285.8 ps (latest, late). The macros are clocked
11.9 to 15.5 ps after the register mean and the 51 clock gates 74.6 to
115.5 ps before it.

The ``stall_broadcast`` group (``runs/stall_broadcast-route-05.txt``):

.. code-block:: text

   stall_broadcast SS setup worst   +23.3 ps,  1577 endpoints,    0 failing
   stall_broadcast SS hold  worst   +18.5 ps,  1577 endpoints,    0 failing
   stall_broadcast FF setup worst  +404.1 ps,  1577 endpoints,    0 failing
   stall_broadcast FF hold  worst    +5.3 ps,  1577 endpoints,    0 failing

Planted faults
--------------

Every planted fault was caught. The new one is ``lane_misplaced``, which
mirrors lane 0's cells into the north half:

.. code-block:: text

   lane_misplaced         floorplan caught  FAIL units: g_lane[0].u_lane centroid at (84.9, 87.4) um, planned in the south half, with its memories
   15 passed, 0 failed
   XCHECK FAIL: 2 failures
   SCAN FAULTS CAUGHT
   fail: ports: u_acquisition.cfg_address[0]_reg/CLK is 170.8 ps from the mean, over 44.4 ps
   CLOCKS FAIL
   VIEWS CHECK FAIL

The scan faults swap two scan-in nets (chain 3 ends after 548 flops,
300 flops unchained) and move one scan enable to a data net (133
mismatches on chain 3). The views faults are a view from the wrong
corner and an SS early view that holds the late arcs; the latter fails
on exactly the three output hold rows, by 14.3 to 15.8 ps.

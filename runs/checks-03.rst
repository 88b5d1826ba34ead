Run checks-03: own checks of the routed block and their faults
===============================================================

The own checks ran on the final database and netlist of route-02 as
part of ``make signoff`` (run signoff-03), and each was then run on a
planted bad input with ``make own-faults``, where it must fail. The
floorplan check and the CI gate were seen to fail on their planted
faults in run checks-01 and were not planted again here.

Results on route-02
-------------------

The table gives each check and what it read.

===================  ==========================================  =====================================
Check                Read                                        Result
===================  ==========================================  =====================================
check-scan           6_final.v, kit cell models, in Icarus       8 chains of 848 to 850, 6,789 of 6,789
                                                                 flops chained, 2,059 cycles compared,
                                                                 no mismatch, 130 s
check-reset-x        RTL, in Icarus with four-state values       897 cycles, 24 beats, no unknown
                                                                 control output after reset
check-floorplan      4_place.odb and 2_floorplan.odb             pass
check-clocks         6_final.odb and its SPEF, func constraints  pass at SS, TT and FF
report-stall         6_final.odb and its SPEF, func constraints  no failing endpoint at SS or FF
check-views          the hand-off views against flat timing      every judged figure within 3 ps
===================  ==========================================  =====================================

Clock arrivals at SS (``build/flow/reports/clock_arrivals_SS.rpt``):
the 6,789 registers lie between 288.0 ps (earliest, early) and 394.7 ps
(latest, late), a spread of 59.6 ps about a mean of 329.7 ps, which
equals the SDC's own mean. The four macros are clocked 21.9 to 45.9 ps
after the register mean, and the 29 clock gates 63.7 to 158.5 ps
before it. No port register lies more than 44.4 ps from the mean.

The ``stall_broadcast`` group (``runs/stall_broadcast-route-02.txt``):

.. code-block:: text

   stall_broadcast SS setup worst   +25.8 ps,  1555 endpoints,    0 failing
   stall_broadcast SS hold  worst   +21.1 ps,  1555 endpoints,    0 failing
   stall_broadcast FF setup worst  +398.6 ps,  1555 endpoints,    0 failing
   stall_broadcast FF hold  worst    +7.6 ps,  1555 endpoints,    0 failing

Planted faults
--------------

Each fault is planted in a copy, and the check must fail on it:

- check-scan-fault: the SI nets of two flops of chain 3 exchanged (300
  flops fall off the chains, ``SCAN FAIL``), and the scan enable of one
  flop of chain 3 tied low (257 mismatches from cycle 851, ``SCAN
  FAIL``);
- check-clocks-fault: three delay cells ahead of the clock pin of
  ``u_acquisition.cfg_address[0]_reg`` at SS (179.7 ps from the mean,
  ``CLOCKS FAIL``);
- check-reset-x-fault: ``res_valid`` without its reset (``XCHECK
  FAIL``);
- check-views-fault: the SS view replaced by the FF view (``VIEWS CHECK
  FAIL``).

Weaknesses
----------

The scan check compares at logic level with zero delays, checks no
capture cycle and does not check the order of flops in a chain; a
wiring fault that leaves a shorter consistent chain is caught only by
the count of chained flops. The clock check takes either bound of the
limit (5% of the period or 30 ps) as passing. The views carry only the
late clock-to-output, 6 to 13 ps later than the early one of flat
timing at TT and FF.

Run checks-01: planted faults against the project's checks
==========================================================

Each check of the CI gate was run once on a copy of the place-03
database or of the constraints with one fault planted, by
``make check-faults`` (``checks/faults.py``). A fault counts as caught
when the check exits with an error and prints the expected failure.
Unchanged, both checks passed on place-03.

The faults and what each check printed are listed below.

======================  =================  ==============================================
Fault                   Check              Planted
======================  =================  ==============================================
macro_off_row           floorplan check    north fold memory moved 10 um south
macro_turned            floorplan check    north sum memory turned to R0
pin_north               floorplan check    ``acq_data[0]`` moved to the north edge
plain_flop              floorplan check    one DFFHQNx1 flop added
route_above_m7          floorplan check    signal routing layer limit raised to M9
outline_square          floorplan check    die made square
no_hold_strips          floorplan check    hold buffer strips removed
unconstrained_output    flow gate          ``east_outputs.sdc`` no longer sourced
stem_matches_nothing    flow gate          stall stem ``bcast_`` renamed
port_matches_nothing    flow gate          ``acq_data*`` renamed in the SDC
macro_off_track         flow gate          one macro moved up by 12 nm
macro_overlap           flow gate          one macro moved onto its pair
macro_supply_open       flow gate          one macro's VDD pin disconnected
no_m7_straps            flow gate          M7 straps and their vias removed
======================  =================  ==============================================

.. code-block:: text

   macro_off_row          floorplan caught  FAIL macros: g_lane\[1\].u_lane.u_fold_ram.u_macro is not flush with the north core edge
   macro_turned           floorplan caught  FAIL macros: g_lane\[1\].u_lane.u_sum_ram.u_macro is R0, planned MX
   pin_north              floorplan caught  FAIL pins: acq_data[0] is on the north or south edge, planned west
   plain_flop             floorplan caught  FAIL scan: fault_plain_flop is DFFHQNx1_ASAP7_75t_L, not a scan flop
   route_above_m7         floorplan caught  FAIL layers: signal routing reaches level 9, above M7
   outline_square         floorplan caught  FAIL outline: die ratio 1.0000, planned 1.25 within 0.0029
   no_hold_strips         floorplan caught  FAIL keep-out: g_lane\[0\].u_lane.u_fold_ram.u_macro has no hold buffer strip at its pins
   unconstrained_output   gate      caught  FAIL sdc: check_setup reports unconstrained endpoints, unclocked registers, loops or missing delays
   stem_matches_nothing   gate      caught  FAIL sdc: Error: flow.sdc, 23 stall_broadcast.sdc: no register matches the stem broadcast_
   port_matches_nothing   gate      caught  [WARNING STA-0366] port 'acq_word*' not found.
   macro_off_track        gate      caught  FAIL macros: g_lane\[0\].u_lane.u_fold_ram.u_macro pin rd_out[0] is off the M4 tracks
   macro_overlap          gate      caught  FAIL macros: g_lane\[0\].u_lane.u_sum_ram.u_macro overlaps g_lane\[0\].u_lane.u_fold_ram.u_macro
   macro_supply_open      gate      caught  FAIL supply: g_lane\[0\].u_lane.u_fold_ram.u_macro/VDD is not on VDD
   no_m7_straps           gate      caught  FAIL supply: check_power_grid on VDD fails (PSM-0069)
   14 passed, 0 failed

All fourteen faults were caught, in 4 min 48 s. Every planted fault was
applied to the database written by the place stage, so none of them went
through placement again.

Not checked: scan chains, which are not stitched yet, and the layers of
routed wires, because nothing is routed yet.

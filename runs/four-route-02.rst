Run four-route-02: the derivative to GDS, and signoff-15
========================================================

The placement of run four-place-02 (patches 01 and 02) went through
every flow stage in a second checkout, the first ECO round on the ECO
script with the marker passes of run four-route-01. The clone was then
pulled to commit da3bad7, which changed no flow-stage input but the
floorplan check's bands, and ``signoff run
signoff/cumbia_pre_4lane.toml`` judged the layout (signoff-15).

=====================  ========  ===================================
Stage                  Time      Result
=====================  ========  ===================================
Place                  2,332 s   -25.5 ps setup at SS (4 threads)
Clock tree and scan    52 s      11,087 flops in 8 chains
Repair after the tree  248 s     -23.0 ps setup at SS
Global route           264 s     586.6 mm, no overflow
Detailed route         1,707 s   0 markers
ECO round 1            1,145 s   149 hold buffers, 2,336 nets routed
ECO round 2            923 s     0 markers
Finish, GDS, SPEF      49 s
=====================  ========  ===================================

The ECO rounds ended at +13.2, +100.4 and +139.8 ps of setup and
+10.7, +13.2 and +9.0 ps of hold at SS, TT and FF in their own timing.
The layout holds 81,003 cells (2,569 hold buffers, 81 SLVT) and 4,294
taps, with 446.6 mm of wire.

Signoff-15
----------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst g_lane[1].u_lane.u_fold_ram.u_gate_skid.u_icg/SE 0.3254 ns (at most 0.32)
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.047765 ns (at most 0.04444), g_lane[2].u_lane.u_fold_ram.read_data[8]_reg/CLK at 0.2744, mean 0.3222; 3 of 250 port registers over
   FAIL  goals        3 of 4 items passed
         fail hold_slack_ns: 0.001469 (at least 0.006)
   ERROR record       runs/signoff.csv has no row for cumbia_pre_4lane
   SIGNOFF FAIL cumbia_pre_4lane (not signed off): 26 passed; failed: clocks, electrical, goals, record

Every other check passed: bench, coverage (99.2% lines), mutants (29 of
30 and 19 of 20), gatesim, equivalence and the RTL proof (11,417
registers), crossings, placement, grid, routing (0 opens, shorts and
violations), DRC (0 markers in 72 of 357 windows), LVS, slack in both
modes at SS, TT and FF (+13.2 ps setup at SS), power (89.8 mW at TT on
the workload) and IR drop (1.11% on VDD and 0.83% on VSS, with eight
macros at 4 mW).

Causes and fixes:

- Slew. One scan-enable leaf of lane 1 (a BUFx24 at 87, 93 um) feeds
  20 clock-gate SE pins, 11 of them copies that the clock-gate split
  placed across the lane, over 46 fF of wire. Four pins read 325 to 331
  ps against 320 ps. The ECO now repairs slew with a 5% margin before
  timing when the product sets ``eco_slew_margin`` (the derivative does,
  the block does not). Run four-route-03 checks it.
- Port skew. The scan stitch ends chains 6 and 7 on lane 2 registers
  behind the coefficient and read clock gates, clocked 44 to 48 ps
  ahead of the mean, and those ends are port registers of ``scan_in``
  and ``scan_out``. With ``scan_ungated_ends`` set (the derivative),
  each chain end is the nearest flop on the ungated tree. On this
  run's tree the eight chains then end on ungated flops, for up to 202
  um more chain wire. This needs the flow again from the scan stage.
- Hold. ``u_result.skid_data[70]_reg`` to ``u_result.res_data[70]_reg``
  reads +1.5 ps at FF at sign-off against +9.0 ps in the ECO's own
  timing of the same path group. The cause is not found yet; a last
  hold ECO on the final database, timed one corner at a time as
  sign-off times it, is the planned fix.
- Record. The derivative has no recorded sign-off yet.

The block's scan stage with the same script gives a database byte for
byte equal to route-07's, since the block does not set the new keys.

Run checks-06: own checks, views and faults of release 1.2
===========================================================

The own checks, the hand-off views, both views checks, the abstract
comparison and the own faults of ``make release`` (run spare-02), on
the ECO's layout and the patched RTL.

Own checks
----------

=========================  ================================================================
Check                      Result
=========================  ================================================================
``check-floorplan``        PASS, 0 failures, with ``--routed`` (the placement's
                           utilization bound left out; 98.6% with fill)
``check-reset-x``          XCHECK PASS on the patched RTL, 897 cycles, 24 beats
``check-scan``             SCAN PASS: 8 chains, 6,788 of 6,788 scan flops, equal to the
                           description in ports, order and inversions; 72 spare flops
                           outside the chains
``check-spares``           SPARES PASS, 506 of 506 at the ECO's spare report, which gives
                           the six used spares with their function
``check-clocks``           CLOCKS PASS at SS, TT and FF
``report-stall``           Worst paths equal to route-07's (``stall_broadcast-route-07.txt``):
                           setup +19.2 ps at SS, hold +9.0 ps at FF
``report-clock-driver``    Load 18.3 / 18.6 / 19.2 fF (13.7 fF wire), transition 40.0 /
                           26.2 / 17.5 ps, delay to the nearer root buffer 18.4 / 14.6 /
                           13.0 ps at SS / TT / FF
=========================  ================================================================

Views
-----

``check-views``: the timing views against flat timing in 48 rows
(1,236 port paths) within 0.39 ps, and the hand-off SDCs against
signoff-12's own figures on 2,994 port paths in 78 rows within 0.01 ps,
18 rows not timed; VIEWS CHECK PASS. ``check-views-physical``: 207 of
207 pins with an access point within the keep-out depth in R0 and MX
(105 on track in MX), 11 of 11 ``VDD`` and 12 of 12 ``VSS`` straps
joined in both, six Liberty views with supply pins and the outline
area; VIEWS PHYSICAL PASS.

``eco-compare`` wrote route-07's abstract with the same writer and
compared it with release 1.2's: outline ``150.552 BY 120.42``, 209 pins
and 437 pin shapes equal; obstructions differ on M3 (2,546 and 2,530
rectangles), M4 (3,809 and 3,811), M5 (4,194 and 4,189) and M6 (973 and
972) only. ABSTRACT COMPARE PASS.

The abstract is 575,671 bytes with 12,930 rectangles. ``read_lef``
after the technology LEF took 16 ms, against 1,595 ms for release
1.1's 62,040,150-byte abstract (one session each, one thread).

Outside the make targets, release 1.2's Liberty views and hand-off
SDCs were compared once with release 1.1's as handed off. The
Liberty views differ in about 130 lines each, by at most 0.71 ps at
SS, 0.85 ps at TT and 0.44 ps at FF. The SDCs at SS name
``u_config.rec_reciprocal[0]_reg`` as the port reference register in
place of ``u_pass.stage_data[81]_reg`` (231.307 and 265.566 ps against
231.207 and 265.664 ps), the SDCs at FF
``g_lane[0].u_lane.reciprocal_triple[21]_reg`` in place of
``g_lane[0].u_lane.lane_tap[13]_reg`` (147.299 and 172.321 ps against
148.293 and 171.327 ps), and the TT SDCs and the scan description are unchanged.

Faults
------

Every planted fault was caught: the 15 floorplan and flow gate faults
on route-08's placement; the reset check on a ``res_valid`` without its
reset (XCHECK FAIL, 2 failures); the scan check on a swapped pair of
scan inputs, a flop held in capture and a description with two flops
exchanged (SCAN FAULTS CAUGHT); a spare moved by one site (SPARES
FAIL); three delay cells ahead of a port register (CLOCKS FAIL on the
port offset alone); the three timing view faults; the four physical
faults (pin obstruction 206 of 207 pins in R0 and MX, M9 obstruction
over every strap, old area, keep-out boxes obstructed with 105 of 207
pins in MX); and a pin shape of ``clk`` moved by a track (ABSTRACT
COMPARE FAIL).

Not run: a full top-level route over the abstract, and a timing check
of a top over the new abstract.

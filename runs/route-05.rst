Run route-05: release 1.0 from a clean checkout
===============================================

Route-05 is ``make release`` in a fresh clone of commit 7ce815d with an
empty build folder, at 8 threads. It holds every change of the closure
work: the clock tree of run cts-04, the spare cells, the ECO's port
timing of run eco-03, first_position[9] tied in synthesis (run
synth-03), the frozen outline and the ECO that routes until no marker
is left (run route-04). The first attempt stopped when ``signoff``
refused ``--release`` together with ``--record``; the release target
now records first and then runs the release, and that change (commit
a7fc83f) was pulled into the clone before the sign-off, with no stage
rebuilt.

Flow
----

The table gives each stage from the build log, with the flow's own
timing reports (placement and global-route parasitics before the ECO,
extracted ones in it).

=================  ========  ===========  ===========  ==========================================
Stage              Time (s)  Setup (ps)   Hold (ps)    Other
=================  ========  ===========  ===========  ==========================================
Synthesis          73                                  43,968 cells
Floorplan, grid    37                                  die 150.552 x 120.420 um, 54.17% sized
Placement          803       -31.4        -25.7        59.64% after placement
Gates and spares   9                                   29 gates split into 51; 22 spare clusters
Tree and scan      32                                  8 chains of 848 or 849
Repair             88        0.0          -1.2         1,009 hold buffers
Global route       107       0.0          0.0          no overflow, 35 hold buffers
Detailed route     906                                 0 markers
ECO                599       --           --           11 hold buffers, 260 nets rerouted, 0 markers
Fill and GDS       12
=================  ========  ===========  ===========  ==========================================

The flow took 2,674 s, of which detailed routing and the ECO took 56%.
In the ECO, the single-corner sessions picked the sign-off's reference
at each corner and the ECO's own session sat 2.0 to 2.1 ps before the
mean, so the output groups moved by 3.2 ps for hold and the input
groups not at all.

Sign-off
--------

The recorded whole sign-off (run signoff-06, 8 jobs, 792 s) passed:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS cumbia_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with route-02's sign-off (signoff-03).

==================================  ===============  ===============
Figure                              signoff-03       signoff-06
==================================  ===============  ===============
Setup, func, SS                     +18.0 ps         +6.8 ps
Hold, func, SS / TT / FF            +2.4 / +7.4 /    +17.2 / +9.2 /
                                    +2.7 ps          +3.3 ps
Mean register clock, SS             329.7 ps         248.4 ps
Register clock spread, SS           59.6 ps          42.9 ps
Port registers from the mean, SS    20.3 ps          11.5 ps
Clock slew, TT                      56.6 ps          33.4 ps
Hold buffers                        3,072 before     1,061 in all
                                    the ECO
Cells in the final netlist          48,537           46,911 (506 spares)
Wire                                250.7 mm         249.7 mm
Static IR drop, VDD / VSS           1.28 / 1.38%     0.85 / 0.88%
Power on the workload, TT           48.5 mW          48.6 mW
RTL comparison                      1 point on       every point
                                    random runs      proved
Die                                 18,129.5 um2     18,129.5 um2
==================================  ===============  ===============

The worst setup path is again the result unit's residual update
(``u_result.residual_state[1]_reg`` to ``u_result.fold_sum[42]_reg``),
and the worst hold path runs into a macro's write-data pin at FF,
which rests on the macro's typical-only model. Of the 81 ps cut in the
mean clock arrival, about 53 ps is the clk driver model (BUFx8 for
BUFx2), and the rest the split clock gates and leaf buffers.

Own checks
----------

``make release`` ran the own checks after the sign-off: the floorplan
check (unit centroids within their bands), the reset X check (897
cycles, no unknown control output), the scan flush (6,788 of 6,788
chained flops, 72 spare flops outside the chains, no mismatch), the
clock arrivals at SS, TT and FF, the stall_broadcast report and the
hand-off views with their check.

Release
-------

The release run (run signoff-07, ``signoff run --release``, 8 jobs,
892 s) compared the build with the record that signoff-06 wrote:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cumbia_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that are not applicable have nothing to judge in this
configuration: no frozen design, no antenna rules in the kit, no
views listed for rebuilding, no hardened sub-block and no planted faults of the
sign-off's own. The second ``make release``, with every stage up to
date, took 2,786 s for the recorded sign-off, the own checks, the views
and the release.

The figures of this run replace those of route-02 in the README. The
lock check ran in this clone, beside a copy of the locked limits; in
route-04's clone it could not.

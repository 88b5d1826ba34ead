Run route-07: release 1.1
=========================

Release 1.1 was built by ``make release`` at 8 threads in a fresh
clone with an empty build folder. The flow ran at commit 5563148. The
clone was then pulled to commit 552b53e, which changed only the views,
the checks and the records, so no stage was rebuilt, and ``make
release`` ran the recorded whole sign-off (signoff-09), the views, the
own checks, the views checks and the release run (signoff-10).

Flow
----

The stages and their wall times are listed below.

==================  ==========  ===============================================
Stage               Time        Result
==================  ==========  ===============================================
Synthesis           62 s        43,964 cells and 4 macros
Floorplan, grid     35 s        as route-06, byte for byte
Placement           731 s       4 cell orientations differ from route-06
Gates, spares       7 s         51 clock gates, 506 spare cells, FIRM
Tree, scan, repair  100 s       1,130 hold buffers
Global route        86 s        0 overflow, 333,893 um, 54 hold buffers
Detailed route      869 s       0 markers
ECO round 1         723 s       77 hold buffers, 1,111 nets routed again
ECO round 2         614 s       5 hold buffers, 83 nets routed again
Finish, GDS, SPEF   31 s        47,116 cells and 2,732 taps
==================  ==========  ===============================================

The flow took 3,297 s. The ECO read setup +5.6 ps at SS and hold
+3.0 ps at FF on the routed block, and +11.9 ps and +9.0 ps after its
first repair. The second round read +12.3 ps and +8.5 ps on the
extraction of the first, and +9.0 ps at FF after its repair.

Sign-off
--------

Signoff-09 ended in SIGNOFF PASS with 28 checks passed, and the
release run signoff-10 ended in SIGNOFF PASS with 29 checks passed,
its comparison with the record (18 of 18) among them. The figures of signoff-09 are
listed below with route-05's.

=========================  ==============  ==============
Figure                     route-05        route-07
=========================  ==============  ==============
Setup, func, SS            +6.8 ps         +12.3 ps
Setup, func, TT            +143.1 ps       +150.5 ps
Setup, func, FF            +186.9 ps       +194.1 ps
Hold, SS                   +17.2 ps        +23.8 ps
Hold, TT                   +9.2 ps         +13.9 ps
Hold, FF                   +3.3 ps         +8.9 ps
Setup, shift, SS           +6.78 ns        +6.78 ns
Mean clock arrival, SS     248.4 ps        248.4 ps
Clock spread, SS           42.9 ps         44.1 ps
Port registers to mean     11.5 ps         11.9 ps
Cells                      46,911          47,116
Hold buffers (HB4xp67)     1,061           1,266
Cell area                  7,583.6 um2     7,604.6 um2
Wire                       249.7 mm        249.8 mm
Static IR drop, VDD        0.85%           0.85%
Static IR drop, VSS        0.88%           0.78%
Power, TT workload         48.6 mW         48.6 mW
=========================  ==============  ==============

Hold inside the block is at least +8.9 ps, on the scan link into
``g_lane[0].u_lane.b_word[21]_reg`` at FF. Setup at SS is least on the
result unit's energy accumulation, from
``u_result.g_energy[0].g_present.low[2]_reg`` to
``u_result.g_energy[0].g_present.low[23]_reg``, and the residual path
of route-05 and route-06 now reads +16.7 ps.

Own checks and views
--------------------

The spare check found all 506 spares where the spare report puts them,
FIRM. On route-05's final layout it fails, with 77 spares moved by up to
2.43 um and none FIRM. The scan check traced 6,788 flops in eight
chains, equal to the description. The views check passed with the
views within 0.39 ps of flat timing and the hand-off SDCs within
0.01 ps of signoff-09 on 2,992 port paths, and the physical views check
passed in R0 and MX (run handoff-01). The own checks and their faults
are in run checks-05.

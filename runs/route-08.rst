Run route-08: the frozen design rebuilt for release 1.2
=======================================================

Release 1.2 keeps the frozen design buildable and signed off in its
own configuration. ``make`` built it to GDS in a fresh clone with an
empty build folder at commit 12cc2b0, at 8 threads. The clone was then
pulled to commit 27ba476, which changed no input of a flow stage (make
rebuilt nothing), and ``make release`` signed it off there (runs
signoff-11 and signoff-13).

The flow's stages took 3,148 s, with placement 680 s, detailed routing
865 s and the two ECO rounds 645 and 612 s. The ECO's second round
routed 81 nets again with 0 markers.

The rebuild is not route-07 (run repeat-01 gives the cause), and the
figures show it within the record's tolerance.

======================================  =============  =============
Figure                                  route-07       route-08
======================================  =============  =============
Cells in the final netlist              47,116         47,110
Hold buffers ``HB4xp67``                1,266          1,260
Setup at SS, func                       +12.3 ps       +11.4 ps
Hold at SS                              +23.8 ps       +25.0 ps
Hold at TT                              +13.9 ps       +14.0 ps
Hold at FF                              +8.9 ps        +8.9 ps
Wire                                    249.8 mm       249.8 mm
Port registers from the mean, SS        11.9 ps        13.0 ps
Static IR drop, VDD and VSS             0.85%, 0.78%   0.85%, 0.79%
Power on the workload at TT             48.6 mW        48.6 mW
======================================  =============  =============

An earlier sign-off of the same build on a working tree (not recorded)
also passed, with every figure within 2% of route-07's record (18 of
18). Signoff-11 recorded its figures as the frozen configuration's
record, and signoff-13 passed the release bars against it.

The rebuild is not the base of release 1.2: the ECO starts from
route-07's committed database (run spare-02).

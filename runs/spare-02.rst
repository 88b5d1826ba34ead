Run spare-02: release 1.2 from a fresh clone
=============================================

``make release`` in a fresh clone with an empty build folder, at 8
threads. The frozen design's flow had been built in the clone at
commit 12cc2b0 (run route-08); the clone was pulled to commit 27ba476,
which changed no input of a flow stage, and ``make release`` ran there
in 5,507 s.

=========================  =====================================================  ========
Step                       Result                                                 Time
=========================  =====================================================  ========
signoff-11                 Frozen design recorded, SIGNOFF PASS, 28 checks        689 s
eco-source, eco-synth      Patches applied, cases generated, 44,063 cells         about 70 s
eco-layout                 Base checksum equal, 6 spares, 19 loads, 16 nets,      482 s
                           0 markers, 228.1 um of wire added, other nets 0
signoff-12                 ECO recorded, SIGNOFF PASS, 30 checks                  760 s
Views, own checks,         All pass (run checks-06)                               about
views checks, comparison                                                          1,050 s
signoff-13                 Frozen release run, SIGNOFF PASS, 29 checks, record    754 s
                           18 of 18
signoff-14                 ECO release run, SIGNOFF PASS, 31 checks, record       768 s
                           18 of 18
Own faults                 Every planted fault caught (run checks-06)             936 s
=========================  =====================================================  ========

The ECO stage's DEF is byte-identical to that of the trial (spare-01)
and of a working-tree build, so the stage repeats exactly at 8 threads.
Synthesis of the patched RTL does not: the clone's netlist and the
working tree's differ in 16 lines (one buffer), and each repeats
exactly in its own folder. The build folder is a link to a different
place in each, and the patched sources are read through it. Both
netlists pass equivalence with the same ECO layout.

Signoff-12 against release 1.1's signoff-09:

=============================  ====================  ====================
Figure                         signoff-09            signoff-12
=============================  ====================  ====================
Setup, func, SS / TT / FF      +12.3 / +150.5 /      +12.3 / +150.5 /
                               +194.1 ps             +193.1 ps
Hold, SS / TT / FF             +23.8 / +13.9 /       +23.8 / +13.9 /
                               +8.9 ps               +8.9 ps
Setup, shift, SS               +6.78 ns              +6.78 ns
Port registers from the mean   11.9 ps               11.9 ps
Clock slew                     24.8 ps               24.8 ps
Wire                           249.8 mm              250.0 mm
IR drop VDD / VSS              0.85% / 0.78%         0.85% / 0.78%
Power, workload at TT          48.6 mW               48.6 mW
Cells in the final netlist     47,116                47,116
=============================  ====================  ====================

The frozen check kept ports, clock tree, base layers, pins, pin order
and outline with 0 changes each (cells added, removed, resized and
moved 0; nets rerouted 16). Equivalence proved 6,788 registers, 142
outputs and 300 macro inputs against the patched synthesis, and the
rtl check 7,166 registers against the patched RTL. The bench passed
its 12 runs on the patched RTL, its synthesis and the ECO's netlist,
and both planted faults (``clear_dropped``, ``clear_restarts_lock``)
failed it. Coverage 98.8% of lines and 98.4% of branches; mutants 28 of
30 and 19 of 20, the same three survivors as the frozen design's.

The worst paths through the patch at SS, from the sign-off's own
timing: setup +139.2 ps from ``u_acquisition.cfg_address[5]_reg`` to
``u_lock.lock_errors[13]_reg``. Paths from the packet's port registers
lost up to 31 ps at SS to the address bits' added wire, all of them
above +139 ps. Port paths moved by at most 1.45 ps (``acq_data[34]`` at
FF) against signoff-09.

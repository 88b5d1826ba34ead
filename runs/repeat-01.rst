Run repeat-01: two builds of one commit
=======================================

A ``make signoff`` of commit 25e8d77 on another machine of the same
kind, at 8 threads from an empty build folder, signed off but not with
route-05's figures (setup at SS +12.5 ps against +6.8 ps, 46,919 cells
against 46,911, 37 hold buffers at global route against 35). To find
where the builds part, this run built the same commit again from a
fresh clone, at 8 threads, up to global route, and compared every
stage's database with route-05's byte for byte. The flow files of
25e8d77 and of route-05's commit are equal, and so are the stage input
hashes up to placement.

Result
------

The table lists each stage's output against route-05's.

==================  ===============  ==========================================
Stage output        Equal            Difference
==================  ===============  ==========================================
1_synth.v           yes
2_floorplan.odb     yes
3_pdn.odb           yes
4_1_scan.odb        yes
4_place.odb         no               one orientation of 47,213 instances
5_cts.odb           no               follows from placement
6_1_route.odb       no               38 hold buffers at global route, not 35
==================  ===============  ==========================================

The two placements hold the same instances and nets with the same ids,
masters, positions and connections. They differ in one cell,
``_73824_`` (INVx1), which is MX in this build and R180 in route-05.
The placement logs are equal line for line up to the mirroring step,
which mirrored 13,892 instances here and 13,893 in route-05. The repair
stage of the flow as release 1.1 has it, its input taken from
route-05 and run twice at 8 threads, gave equal databases both times,
as did three runs of the mirroring step alone on route-05's placement.

Cause
-----

``optimize_mirroring`` keeps its net boxes in a hash map keyed by the
net's address, sorts them by half-perimeter with an unstable sort, and
then mirrors cells greedily in that order. Nets of equal half-perimeter
therefore come out in the order of their addresses, which change from
one process to the next, and where two such nets share a cell the
greedy choice for that cell can change. It happened once in 14,000
mirrored cells here. The step runs in placement, after the tree's
repair and at global route, and each later stage builds on the cell's
neighbourhood, so the difference grows from there.

A second pair of builds of one commit, 5563148, showed the same. The
trial route-06 in the working checkout and release 1.1's run route-07
from a fresh clone, both at 8 threads, gave equal databases up to the
scan swap and placements that differ in the orientation of 4 cells,
``_73824_`` among them, with 13,893 cells mirrored in each.

No option of the command orders the ties, and the mirroring saves 2%
of wire length at each of the three stages (DPL-0023), so it was kept.
A rebuild therefore reproduces exactly the synthesized netlist, the
floorplan, the grid and the placement's positions, and the later
figures only within the record's tolerance.

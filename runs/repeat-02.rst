Run repeat-02: the block's stages after the product settings
=============================================================

The flow stages now read a product's own settings after
``flow/settings.tcl``, and the floorplan links the top that the
settings name. Both files changed, so every stage of the block ran
again. ``make place`` rebuilt the block in the working checkout at 8
threads, and each stage's output was compared with route-07's (release
1.1's build) and route-08's (release 1.2's rebuild).

===================  ===================  ==========================
Stage output         Against route-07     Against route-08
===================  ===================  ==========================
1_synth.v            equal                16 lines differ
2_1_outline.odb      equal                differs (netlist)
2_2_macros.odb       equal                differs (netlist)
2_floorplan.odb      equal                differs (netlist)
3_pdn.odb            equal                differs (netlist)
4_1_scan.odb         equal                differs (netlist)
4_place.odb          positions equal      not compared
===================  ===================  ==========================

The placement holds route-07's 47,213 instances with the same masters
and the same positions. One cell (``_59592_``) has another orientation,
which is the mirroring tie that run repeat-01 explains.

Route-08's synthesis is the one that differs. Its 16 lines give four
output nets of one group of cells in another order. Five syntheses of
the same RTL made today (two checkouts, three build folders, one
outside the build link) and those of route-07 and run repeat-01 are
byte for byte equal, so the difference does not come from the checkout
or the build folder's path. Its cause was not found. Route-08's netlist
has the same 43,964 cells.

The patched copies now lie inside the checkout (``eco/source`` and
``four_lane/source``), and their syntheses were repeated in other
checkouts:

==============================  ==================================  =======
Netlist                         Checkouts compared                  Equal
==============================  ==================================  =======
Derivative, patch 01            working checkout, second clone      yes
Derivative, patches 01 and 02   second clone, CI clone at da3bad7   yes
Release 1.2 ECO                 working checkout, CI clone          yes
Release 1.2 ECO                 working checkout, release 1.2 run   yes
==============================  ==================================  =======

The derivative's netlist of patch 01 was also made three times in the
working checkout with the same result.

Run synth-02: choice of the ABC script
======================================

After place-01 the mapping itself was compared, on the same RTL, by
static timing of each synthesized netlist before placement: no wires,
ABC's own buffers kept, SS with the 5% derate and 27 ps uncertainty of
``constraints/flow.sdc``. Each variant was synthesized once.

=======================================  ==========  ======  ==========
Variant                                  WNS (ps)    Cells   Area (um2)
=======================================  ==========  ======  ==========
Default script, ``-D 888.8``             -225.2      66,690  14,600
Default script, ``-D 500``               -225.2      66,690  14,600
Default script, Kogge-Stone carry map    -225.2      66,648  14,600
Delay script (``flow/abc.script``)       +101.6      74,481  15,300
``map``-based script with sizing         +171.2      94,058  16,900
=======================================  ==========  ======  ==========

The default script ignored the tighter target and kept the ripple carries
that place-01 showed. The carry map changed nothing, because the wide
adders are the RTL's own prefix adders, which ABC restructures whatever
map built them. The delay script balances and resynthesizes twice before
it buffers and sizes. It met the period with 101 ps to spare before wires
for 5% more area. The ``map`` script gained 70 ps more for 26% more cells,
which would grow the outline by about 10%.

Fix: ``flow/synth.tcl`` runs ``flow/abc.script``.

Not checked: these slacks have no wire or placement and serve only to
rank the scripts. SLVT was not offered to ABC in any variant.

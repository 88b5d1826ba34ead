Run cts-04: clock gates split by place, macro leaf buffers, hold cells
=====================================================================

Run route-02's tree had a mean insertion delay of 329.7 ps at SS and a skew
of 59.6 ps, and the tree, global route and ECO added about 3,100 hold
buffers. Three causes were found on the tree-stage database.

- The clk pin was modelled as driven by a BUFx2, which gave 137 ps of
  slew at the root buffer and 68.9 ps of delay in the pin itself.
- The lane transform gates drive 848 flops each over up to 134 um, the
  sequencer's transform gate 774 and the result energy gate 599. Each
  such gated subtree was four buffer levels deep, so the tree builder
  clocked the gates about 200 ps before the registers. The enable paths
  into the gates lost that time (setup skew of 224 ps on
  ``rst_unit_reg`` to the transform gate's clock pin).
- Each macro's clock pin hung on a register leaf net. At SS the pin
  load slowed that leaf to 77 ps of slew, and its registers came 30 ps
  after the rest. The latest register of the block,
  ``u_config.rec_reciprocal[26]_reg``, sat on such a leaf.

Hold repair could not use the kit's hold buffers HB1xp67 to HB4xp67,
since the placement dont_use list excludes every ``*xp*`` cell.

Changes
-------

- The clk pin is modelled as driven by a BUFx8 (constraints and the
  sign-off configuration, as before this run).
- ``clock_gates.py`` splits every clock gate with more than 160 sinks
  before the tree: k-means groups of its sinks, a copy of the gate for
  each group in the free site nearest its centroid. 9 of the 29 gates
  were split into 31, which gives 51 gates.
- ``cts.tcl`` gives each macro its own leaf buffer, of the leaf
  drivers' size, driven by the net that drives the nearest register
  leaf.
- Hold repair after the tree, at global route and in the ECO may use
  HB1xp67 to HB4xp67 (LVT).

Variants
--------

All variants ran on one timing-driven placement of the frozen RTL
(place-07, 584 s at 8 threads) through tree, scan and repair at 4 or 3
threads. Latency and skew are the mean and the spread (latest less
earliest) of the clock arrival at the 6,789 register clock pins, and
slew the largest clock slew at a register, all on placement parasitics
after repair, each corner in a session of its own. Setup and hold are
the worst slack after repair at SS and FF.

The table gives the variants.

=====================================  ======  ======  ======  ======  =========  =====  =====
Variant                                SS      SS      TT      TT      Hold       Setup  Hold
                                       mean    spread  spread  slew    buffers    SS     FF
=====================================  ======  ======  ======  ======  =========  =====  =====
route-02 tree (BUFx2 clk model)        --      --      39.9    54.4    2,928      --     --
a: BUFx8 clk model                     309.9   56.0    39.8    54.4    2,686      +0.7   -0.3
b: a, gates split                      277.4   70.6    51.8    54.4    2,549      -2.7   -2.5
c: b, macro leaf buffers, HB cells     277.5   50.1    38.3    43.0    1,001      -2.7   -2.4
d: c, tree built with -balance_levels  277.5   50.1    38.3    43.0    1,001      -2.7   -2.4
=====================================  ======  ======  ======  ======  =========  =====  =====

All figures in ps. The route-02 row is the TT reading of that run's
tree database (its mean there was 253.3 ps), and the SS figures of
route-02 in the README come from the sign-off, on extracted
parasitics, so they are not in the same column.

Splitting the gates cut the mean latency by 32 ps at SS, 25 at TT and
21 at FF, but
moved the latest registers to the macro leaves: b's 11 latest
registers all sat on one leaf with a macro, at 77 ps of slew. The
macro leaf buffers took that tail away (spread 70.6 to 50.1 ps at SS,
register slew 77.7 to 47.9 ps at SS and 54.4 to 43.0 ps at TT).
Variant c also cut the hold buffers after the tree from 2,549 to
1,001. The leaf buffers and the hold cells were not run apart, so the
share of each is not measured; one HB cell gives the delay of several
BUFx2, which is the expected cause.

The spread that stays is between gated groups: group means at SS run
from 253 to 298 ps, while no group spreads more than 10 ps inside
itself. ``-balance_levels`` changed nothing (d is c to the last
digit). The remaining setup misses after repair (worst -2.7 ps on
``g_lane[1].u_lane.saturated_reg``) and the one hold miss (-2.4 ps on
a scan input in lane 1) are left to the repair at global route.

Variant c went into the full run route-03. Not run: a larger or
smaller sink limit than 160, and other buffer sizes for the trunk.

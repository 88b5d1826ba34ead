Run place-08: units fenced to the planned bands
===============================================

The floorplan section of the specification put the sequencer, the
pass-through pipeline and the broadcast and stall buffers in the middle
band, and acquisition, lock and configuration in the west strip, while
placement was free. Route-02's picture showed the sequencer in the west
strip beside configuration, lane 1 in the middle band and the
north-west, and lane 0 over the south half and into the east strip.
This run tried to steer placement to the plan.

Setup
-----

A scratch copy of ``place.tcl`` read the scan-swapped database of the
frozen RTL with one region and group per band, made from the unit of
each cell as the unit cell count finds it (registers by name, other
cells by the registers that they drive):

=========  ================================================  ==============================
Group      Region (um)                                       Units
=========  ================================================  ==============================
lane0      2.7-100 x 2.16-44.82, 100-147.852 x 2.16-38       Lane 0
lane1      2.7-100 x 75.6-118.26, 100-147.852 x 82.42-118.26  Lane 1
west       2.7-45 x 44.82-75.6                               Acquisition, lock, config, reset
centre     45-100 x 44.82-75.6                               Sequencer, pass-through
east       100-147.852 x 38-82.42                            Result
=========  ================================================  ==============================

Cells outside any unit (port buffers, tie cells) joined the group of
the cells on their nets.

Result
------

The first attempt stopped at once, because the global placer takes
each region as a fence and the regions covered the core:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        16852.147 um^2
   [ERROR GPL-0301] Utilization inf % exceeds 100%.

With the 392 cells outside the units grouped as well, global placement
ran. At its second timing-driven pass, at an overflow of 0.195, the
fenced placement had 141.0 mm of wire against 123.4 mm for the free
placement at 0.194 (place-07), 14% more. The 4,184 buffers of the
electrical repair after it belong to no group, and detailed placement
ran for 25 minutes and failed:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

With the repair's buffers grouped too, it failed again, on a register
of lane 1:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance g_lane\[1\].u_lane.fit_coefficient\[14\]\[18\]_reg.

Decision
--------

No fenced placement was legalized, so none reached the tree stage, and
the worst func and stall_broadcast paths, hold buffers and routed wire
of a fenced placement are not known. The free placement stays. The
specification's floorplan section now describes where the free
placement puts each unit, with place-07's centroids, and the floorplan
check holds each unit's centroid to its band. Not tried: guides or
softer bounds in place of fences, and fences sized with more room.

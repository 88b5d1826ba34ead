Run cts-02: scan order by clock leaf and the hold margin
========================================================

Run route-01 needed 4,980 hold buffers after the clock tree, 10% of the
cells. A count of the buffers by the pin that each chain of them ends
on showed where they went:

.. code-block:: text

   hold buffers 4980
   SDFH:SI 3400
   INV:A 1336
   macro 519
   SDFH:D 166

Two thirds ended on scan inputs. A scan link joins two flops with no
logic between them, so its hold slack at FF is the clock-to-output of
the flop less the hold time, the 8 ps uncertainty, the margin and the
skew between the two flops. Flops on one leaf buffer see almost no
skew, but the chains were stitched by location before the tree was
built, and 3,822 of their 6,804 links joined flops of two different
leaves.

Change
------

The scan stage now runs after the tree (``cts.tcl`` builds the tree,
``scan_chains.py`` stitches, ``repair.tcl`` repairs), and each step of a
chain takes, among the next 48 flops of the stripe order of its band,
the nearest one, counting a flop on another leaf as 10 um further away.
The bands and stripes are those of route-01, so every chain still starts
and ends near the west edge.

Variants
--------

All variants ran on the place-04 database (RTL of commit a822eea) with
one clock tree, 4 threads, under a scratch folder. The hold figures are
from ``repair.tcl`` before and after hold repair at SS and FF on
placement parasitics. Chain length is the Manhattan distance between
successive flops, over all eight chains.

The table gives each order.

=============================  =============  ============  =============  ============
Order                          Leaf changes   Length (mm)   Hold endpoints Hold buffers
=============================  =============  ============  =============  ============
Stripes only (route-01)        3,822          13.1          2,492          4,941
Whole leaves together          about 880      41.6          1,024          2,466
Nearest of 24, 4 um a leaf     1,712          15.5          1,579          3,432
Nearest of 48, 10 um a leaf    1,527          16.4          1,479          3,236
Same, hold margin 5 ps         1,527          16.4          1,113          2,587
=============================  =============  ============  =============  ============

Taking whole leaves together gave the fewest buffers, but tripled the
scan wire and loaded every QN output with it: setup at SS before repair
fell from -37.1 to -97.6 ps. The nearest-of-48 order keeps the wire
within 25% of route-01 and saves 1,705 buffers at the same margin.

The hold margin of the clock-tree stage was 10 ps against placement
parasitics. Run route-01 left at most -2.8 ps of hold after global
routing, and hold is now repaired again on global-route parasitics and
once more on extracted parasitics after detailed routing (run eco-01),
so the margin went down to 5 ps, for 649 fewer buffers.

Not checked
-----------

The variants were judged at the clock-tree stage only, and the buffers
of the new order were not counted again by the pin they end on.

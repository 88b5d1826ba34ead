Run eco-01: timing ECO on extracted parasitics
==============================================

Run route-01 ended with -1.9 ps of setup and up to -9.2 ps of hold at
sign-off, on a database whose last repair had used placement
parasitics. This run tried the new ECO stage (``extract.tcl`` and
``eco.tcl``) on the detailed-routed database of route-01 (before
fill), in a scratch folder with 8 threads, and then ran the sign-off's
timing group on the result.

Extraction
----------

``extract.tcl`` extracts the routed database with the kit's rule set and
the kit's cut resistances, in a session of its own, because extraction
drops the router's patches from the database in memory. Its SPEF has
the same size as the sign-off's own extraction of the same layout
(77,067,216 bytes), and the ECO session read the same worst slacks as
the sign-off at SS (setup) and FF (hold):

.. code-block:: text

   ss  setup    -1.9 ps  hold    -2.2 ps
   tt  setup   118.3 ps  hold     5.3 ps
   ff  setup   162.9 ps  hold    -3.6 ps

The sign-off reported hold of -9.2 ps at SS and -2.2 ps at TT on input
ports, about 7 ps worse than this session. The port delays count from
the register nearest the mean clock arrival. The sign-off picks it in
one session for each corner, while a session with three corners picks
the one nearest at all of them, which lies a few ps from the mean at
SS and TT.

First attempt
-------------

The first ECO marked 30,652 nets to be routed again after inserting 10
hold buffers. The legalizer had reset the orientation of 18,275 cells
that the clock-tree stage had mirrored. Cells that the repair leaves
alone are now locked while the legalizer places the rest, and the
second attempt marked 34 nets.

Result
------

Repair resized one cell, swapped the pins of one and inserted 10 hold
buffers. Detailed routing took 4.5 minutes and ended with 5 markers,
all on M5 at clock trunk nets (2 minimum width, 3 rectangle only), from
route-01's trunk rule, against 27 before.

The table compares the sign-off's timing group before and after the ECO.

==========================  ===============  ===============
Figure                      route-01         after eco-01
==========================  ===============  ===============
Setup at SS (func)          -1.9 ps          +4.8 ps
Setup at FF (func)          +176 ps          +176 ps
Hold at SS (func, shift)    -9.2 ps          -1.3 ps
Hold at TT                  -2.2 ps          +2.8 ps
Hold at FF                  -3.6 ps          +1.4 ps
Clock skew                  49.8 ps          49.9 ps
==========================  ===============  ===============

The last miss is ``acq_data[25]`` to ``u_pass.stage_data[25]_reg`` at
SS, on 2 of 13,938 endpoints, an input port path that this session saw
with at least +5.4 ps. The hold margin of the ECO went from 4 to 8 ps to
cover the difference in reference register.

Not checked
-----------

Only the timing group ran on the result. The ECO stage then ran as part
of the full flow, where its figures replace these.

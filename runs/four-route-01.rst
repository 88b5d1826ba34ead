Run four-route-01: first full flow of the derivative
====================================================

The placement of run four-place-01 (patch 01 only) went on through the
flow's stages at 8 threads, to learn the routed figures and stage times
at four lanes while patch 02 was placed in another checkout.

===============================  ==============  ====================
Stage                            Time            Setup / hold at SS
===============================  ==============  ====================
Clock tree, scan, repair         143 s (repair)  -6.4 / -3.3 ps
Global route                     263 s           -7.5 / 0.0 ps
Detailed route                   1,447 s         0 markers
ECO round 1, before repair                       +10.8 / -19.2 ps
===============================  ==============  ====================

Global routing had no overflow, with M2 at 43.6% of its capacity and
M3 at 33.6%, and 589.0 mm of wire. The first ECO round repaired to
+12.9 ps of setup and +19.2, +13.6 and +9.0 ps of hold at SS, TT and
FF, inserted 128 hold buffers and routed 1,825 nets again. Its
detailed route then stopped in its third iteration with DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.quotient\[9\]_reg/SI does not have access point
   eco.tcl: 1462 more wires cleared within 16 sites
   [INFO DRT-0199]   Number of violations = 7206.
   [INFO DRT-0199]   Number of violations = 428.
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 142.
   ...
   Error: eco.tcl, 382 eco.tcl: 142 DRC markers remain after routing

The retry cleared the wires around the new cells and routed again, but
142 markers (40 shorts, 27 end-of-line keep-outs, 24 spacings and 32
rechecks, spread over the die on M1 to M3) stayed through 26
iterations, each of which took 3 s. The router does not work on them
again from the routed state. The stage failed, and the run stopped
there.

Fix: the ECO's later passes clear the wires of the nets that the
remaining markers name and route those again, and the last pass clears
every signal wire and routes the block on its guides. The stage still
fails on any marker left. Run four-route-02 routed without needing
them (0 markers after the first call in both rounds).

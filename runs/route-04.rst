Run route-04: clean checkout, outline lost and ECO markers passed
=================================================================

Route-04 ran ``make signoff`` with ``--record`` in a fresh clone of
commit dfea6ae (route-03's flow with first_position[9] tied in
synthesis) with an empty build folder, at 8 threads, in 4,712 s. It
ended in SIGNOFF FAIL on the outline goal, and its ECO had passed on
router markers. The lock check did not run, since the clone had no
copy of the locked limits beside it.

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
   die_area_um2/max | 18209 (at most 18130)
   eco.tcl: 98 DRC markers

Causes
------

The floorplan sized the core from each synthesized netlist. The tied
bit gave the sequencer 105 more cells (9.3 um\ :sup:`2`), which moved
the core to 145.476 x 116.370 um and the die to 150.876 x 120.690 um
(18,209 um\ :sup:`2`), outside the frozen outline.

Its ECO needed two pin access retries, which cleared the wires of about
3,900 nets, and the router stopped at its iteration limit with 98
markers (45 end-of-line keep-out, 26 metal spacing, 16 shorts, 7 cut
spacing, 4 other). The stage counted them and went on. A second
detailed_route call on that database, in a scratch session at 8
threads, left 0 markers in 334 s.

Fixes
-----

- The core is fixed at the 430 rows of 2,688 sites of RTL freeze, and
  the floorplan report gives the size that the netlist alone would give
  beside it.
- The ECO routes up to two more times while markers remain, and fails
  if one is left.

Other figures
-------------

The rest of the sign-off passed. With the bit tied, the RTL comparison
proved every point: 7,166 of 7,166 register next states, 142 of 142
outputs and 300 of 300 macro inputs. Setup was +10.8 ps at SS, hold
+3.3 ps at FF, the latest register clock 274.7 ps at SS with a spread
of 48.6 ps, clock slew 28.1 ps at TT, and 1,133 hold buffers in the
layout. These figures are of the larger die and are not carried
forward.

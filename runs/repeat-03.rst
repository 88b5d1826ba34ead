Run repeat-03: placement under setarch -R
=========================================

Synthesis repeats since it runs under ``setarch -R`` (run release-20).
This run asked whether the placer's mirroring ties, which make rebuilds
of one commit differ from placement on (run repeat-01), go away the
same way. Two copies of the block's flow ran side by side from the
floorplan and grid of run release-21 (the same synthesized netlist,
``1_synth.v`` starting c9dd3b13), from placement to global route, with
every OpenROAD stage started as ``setarch -R openroad -exit -no_init
-threads 4`` (``make global-route`` with ``OPENROAD`` and ``THREADS``
given on the command line; the Python stages ran as in the flow).

Each stage's instances were listed with their master, position and
orientation by the script below (``openroad -python``), and the two
lists compared:

.. code-block:: python

   import sys, odb
   db = odb.dbDatabase.create()
   odb.read_db(db, sys.argv[1])
   block = db.getChip().getBlock()
   rows = []
   for inst in block.getInsts():
       x, y = inst.getLocation()
       rows.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
   open(sys.argv[2], "w").write("\n".join(sorted(rows)) + "\n")

==================  ==========  ==============  ==================  =========
Stage output        Instances   In one only     Moved               Mirrored
==================  ==========  ==============  ==================  =========
4_place.odb         47,213      0               0                   2
5_cts.odb           49,712      0               31                  10
6_1_route.odb       49,769/771  6               96                  14
==================  ==========  ==============  ==================  =========

After placement the two runs differ in the orientation of two cells
(``_73952_`` R0 against MY, and ``u_sequencer.decision_delay[2][8]_reg``
R180 against MX), beside each other in the sequencer's band: the tie
of run repeat-01. The difference grows in the later stages' repairs.
Placement took 848 s and 842 s at 4 threads.

Result: ``setarch -R`` does not make the placer's mirroring repeat, so
the flow keeps running OpenROAD without it. A rebuild of one commit
still reproduces the synthesized netlist, floorplan, grid, scan swap
and placement positions exactly, and the rest within the record's
tolerance (run release-21's block rebuild: setup +10.4 ps at SS against
release-20's +11.4 ps).

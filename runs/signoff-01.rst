Run signoff-01: whole sign-off on route-01 with the open items listed
=====================================================================

The whole sign-off run (``signoff run signoff/cumbia_pre.toml``) was
made again on the route-01 layout after its misses had been entered in
``signoff/pending`` and the empty ``tb/pending`` had been dropped, since
the tool takes one list of open items only. It took about 19 minutes
with six cores.

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 261 s
   OPEN  routing      5 of 6 items passed, 516 s
   OPEN  drc          3 of 5 items passed, 794 s
   OPEN  rtl          4 of 6 items passed, 1094 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN cumbia_pre (not signed off): 24 passed; open: rtl, routing, drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them lvs, equiv, crossings, clocks,
electrical, ir, power, gatesim, bench, coverage and mutants, so the
figures of route-01 stand. The rtl difference was looked into once: the
sign-off reads the RTL with read_slang in VCS compatibility mode, and a
small case of the lane's signed casts (a signed sample extended to 18
bits, and a signed value extended to 32 bits) gives the same values
with and without that mode, so sign extension is not the cause. The
cause is still open.

Not done: ``--record``, which waits for a run whose misses are closed.

Run hold-01: the flow's hold against the sign-off's
===================================================

Release 1.0 repaired hold to 5 ps in the ECO, and its sign-off read
+3.3 ps at FF, on ``g_lane[1].u_lane.u_fold_ram.u_macro/wd_in[8]``.
To find where the 1.7 ps went, route-05's final database and its
extraction were timed in one session with the three corners loaded, as
the repair and ECO stages time (``flow.sdc``, and ``func.sdc`` as a
second case), and every endpoint's hold slack was compared with the
sign-off's own per-endpoint figures of signoff-06.

Result
------

The table gives, for each corner, the largest difference between the
flow's session and the sign-off over the 14,029 endpoints that the
sign-off lists.

======  ================  ===============  ==============================
Corner  Internal          Output ports     Worst hold, flow and sign-off
======  ================  ===============  ==============================
SS      0.00 ps           up to +3.13 ps   +17.22 ps, +17.22 ps
TT      0.00 ps           up to +1.85 ps   +9.17 ps, +9.18 ps
FF      0.00 ps           up to +2.02 ps   +3.32 ps, +3.32 ps
======  ================  ===============  ==============================

At every internal endpoint, the macro's pins included, the flow's
session reads what the sign-off reads, because it sources the same
clock constraints with the same derates (5% on cells and nets, 10% on
the macro) and reads the same extraction. Only the 117 output ports
read better, by the difference of the reference register's arrival,
which the ECO's sessions per corner already take out of the port
delays (run eco-03). Both SDCs of the flow give the same figures.

The 1.7 ps were therefore lost after the ECO's repair, not in its
timing. The ECO read +5.0 ps at FF after repair, on global-route
parasitics for the nets that it routed again, and the detailed route
of those nets took the rest.

Change
------

The block now closes hold to 6 ps at sign-off, at SS, TT and FF. The
repair after the tree and at global route repairs to 8 ps. The ECO
runs twice, each round on the extraction of the database before it,
and repairs to 9 ps. The second round changes nothing where the first
round's routing kept 9 ps, and otherwise repairs and routes again. It
writes the endpoints that it leaves under 6 ps to a report.

The sessions of the flow, the hand-off SDCs and the view check now
read a run-time copy of the kit's sequential Liberty without the
condition on the clock gates' CLK to GCLK fall arc, as the sign-off's
own copy has it. With the kit's Liberty, OpenSTA passed no clock through
a gate whose SE is held high, so in ``shift`` the registers behind
gates went untimed in those sessions. ``func`` is not affected.

Run handoff-01: shift-mode hand-off constraints against the sign-off
====================================================================

In ``shift``, release 1.0's hand-off SDCs read 20.7 ps more hold slack
at ``scan_in`` and 49.2 ps more at ``scan_out`` than the sign-off at
SS, and the views check passed, because it compared them with the
sign-off SDCs read in the flow's own session.

Cause
-----

The sign-off's timing sessions read their own copies of the kit's
sequential Liberty, which its run keeps under its liberty folder. A
``diff`` against the kit's files shows one change in each file: the
condition ``when : "(ENA) + (!ENA * SE)"`` is taken off the CLK to
GCLK fall arc of the ten ICG cells. With the condition, OpenSTA passes
no clock through a gate whose SE is held high. In ``shift`` the case
analysis holds ``scan_en`` high, so in the flow's sessions, which read
the kit's files, every register behind a clock gate went unclocked.
The first flops of seven chains and the last flops of seven chains
sit behind a gate, so those sessions timed only ``scan_in[5]`` and ``scan_out[3]``, at 59.9 and
132.5 ps, while the sign-off's worst were 39.2 ps (``scan_in[4]``) and
83.3 ps (``scan_out[0]``). The flow's sign-off side of the check lost
the same ports, so the check saw agreement. The reference register of
the port delays, picked from the clocked registers only, also moved by
2.9 ps at SS against the sign-off's.

Fix
---

Every session of the flow, the hand-off SDCs and the views check now
reads a run-time copy of the sequential Liberty with the same change
(``clock_gate_lib`` in the flow settings). The hand-off side of the
views check now times, at each mode and corner, every port path that
the sign-off run lists in its own timing facts, from the same start to
the same end, and compares the slacks with the sign-off's figures. The
flat session under the sign-off SDCs is gone.

Check on release 1.0
--------------------

The new check, run on release 1.0's hand-off set, its layout and the
timing facts of signoff-06, fails on 21 rows, every one of them in
``shift``. Some of its lines follow.

::

    corner compared   group         check  reference    tested max diff  count  result
    SS     func/sdc   scan_input    hold       39.23     39.22     0.01      8  pass
    SS     shift/sdc  scan_input    setup    6781.52   6784.63     3.12      8  FAIL
    SS     shift/sdc  scan_input    hold       39.23     36.34     2.89      8  pass
    SS     shift/sdc  scan_output   setup    6816.44   6813.33     3.11      8  FAIL
    SS     shift/sdc  scan_output   hold       83.28     86.16     2.89      8  pass
    TT     shift/sdc  acquisition   setup    9459.78   9464.24     4.47     89  FAIL
    FF     shift/sdc  result        setup    9493.41   9488.90     4.52     64  FAIL
    tolerance 3 ps; 21 rows over it
    VIEWS CHECK FAIL

With the corrected Liberty every chain is timed, so the larger part of
the old difference is gone, and what is left is the shifted reference:
2.9 to 4.5 ps on every port of ``shift``. Every ``func`` row agrees
within 0.01 ps. The hand-off SDCs of release 1.0's layout, written
again with the corrected Liberty, agree with the sign-off within
0.01 ps on all 500 port paths in ``func`` and in ``shift`` at SS.

A planted fault (``check-views-fault-shift``) moves the minimum input
delay of the scan inputs in the shift SDC at SS by 20.7 ps and must
fail the check.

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

Physical views on route-07
--------------------------

The physical part of the views check places the abstract in a
one-instance top in R0 and in MX and runs the detailed router's pin
access, draws a top grid on M9 over the block's straps, and reads the
Liberty views. On route-06's layout the first abstract, with each
pin's own wire trimmed at the pin and the keep-out boxes written as
obstructions, left pins without an access point (DRT-0073), 44 in R0
and 79 in MX before the runs were stopped. With the keep-out boxes
left out of the abstract and each pin's own wire up to its first via
made part of the pin, the check gives the following.

::

    orientation   pins  with access  on track  without access
    R0             207          207       207  -
    MX             207          207       105  -
    R0          VDD       11      11                  0
    R0          VSS       12      12                  0
    cumbia_pre_SS.lib          18129.4718   0.63        2   207      207  pass
    VIEWS PHYSICAL PASS

In MX only the M4 pins can lie on the kit's tracks, since the M4 and
M6 track offsets do not mirror alike.

A trial outside the check routed every pin of the abstract to a top
pin on the die edge with the detailed router. The markers it left are
listed below.

==========================================  ===========  ===========
Abstract                                    R0           MX
==========================================  ===========  ===========
Release 1.0 (whole layers obstructed)       381 (M6)     aborted
Own wire cut at the keep-out (route-06)     392          194 to 202
Own wire up to its first via (route-07)     0            0
==========================================  ===========  ===========

With the wire cut at the keep-out, the end of the remaining obstruction
abutted the pin and the router took it for another net's line end
(LEF58 end-of-line keep-out). The route-07 row is the handed-off
abstract, byte for byte. The trial is not a make target.

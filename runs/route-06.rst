Run route-06: pin keep-outs and the hold target, trial build
============================================================

This trial built the flow of commit 5563148 from synthesis to GDS at 8
threads in the working checkout, with the ECO's setup margin still at
3 ps, and signed it off whole (signoff-08). It judged the pin keep-outs
at global route against route-05, then the two-round ECO and the hold
margins at sign-off.

Global route
------------

The keep-outs lie in the 2.70 um margin between the die edge and the
core, so placement came out as in route-05 (placement WNS -31.4 ps,
the same cells). The table compares global route.

============================  ============  ============
Figure                        route-05      route-06
============================  ============  ============
Overflow                      0             0
Global-route wire             333,579 um    333,857 um
Worst setup, SS               0.0 ps        -3.4 ps
Hold buffers, tree stage      1,009         1,130
Hold buffers, global route    35            53
============================  ============  ============

The setup miss at global route is on a result-unit energy path, from
``u_result.g_capture[0].g_present.square[0]_reg`` to
``u_result.g_energy[0].g_present.low[23]_reg``, whose capture clock
comes 33 ps before its launch clock. It has nothing to do with the pins.
The extra hold buffers come from the margin of 8 ps in place of 5 ps.
With no overflow, 0.08% more wire and timing nearly met, the run went
on to detailed route.

Detailed route and ECO
----------------------

Detailed route ended with 0 markers in 952 s. The first ECO round
inserted 72 hold buffers, routed 1,053 nets again and read hold +9.0 ps
at FF after repair. On the extraction of its result the second round
read +8.4 ps, inserted 4 hold buffers and routed 73 nets again, both
rounds with 0 markers (648 s and 554 s).

Sign-off
--------

The whole sign-off of the trial (signoff-08) ended in SIGNOFF PASS,
29 checks passed, with the drc and lvs checks clean over the keep-outs.
Its figures against route-05's are listed below.

===================  ============  ============
Figure               route-05      route-06
===================  ============  ============
Setup, SS            +6.8 ps       +4.5 ps
Hold, SS             +17.2 ps      +24.8 ps
Hold, TT             +9.2 ps       +14.0 ps
Hold, FF             +3.3 ps       +9.0 ps
Placed cells         46,911        47,109
Wire                 249.7 mm      249.7 mm
===================  ============  ============

Hold met the target of 6 ps at every corner with 3 ps to spare. Setup
lost 2.3 ps against route-05 on the same path as before, from
``u_result.residual_state[1]_reg`` to ``u_result.fold_sum[42]_reg``,
whose capture clock arrives 59 ps before its launch clock. Run eco-04
takes it up.

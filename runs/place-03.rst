Run place-03: two lanes and the revised place stage
===================================================

``LANES`` was set to 2 in the RTL, nearest the planned cell count, and
the two lane paths of place-02 were broken in the RTL. Synthesis gave
44,572 cells (8,580 um2 with the four macros). The outline came out at
150.876 x 120.690 um and the core at 145.476 x 116.370 um, with one lane
in each macro row. The place stage removed ABC's buffers, placed with the
timing-driven passes and repaired with ``repair_design -pre_placement``.

.. code-block:: text

   wns max -36.5
   tns max -160.5
   wns min -25.9
   tns min -4762.4
   Startpoint: g_lane[0].u_lane.bcast_transform[32]_reg
   Endpoint: g_lane[0].u_lane.u_sum_ram.macro_write_data[60]_reg
      31   34.9   30.9   38.7  160.1 v gain5412/Y (BUFx24_ASAP7_75t_L)
      17   29.0   30.9   53.5  273.0 ^ gain5241/Y (BUFx24_ASAP7_75t_L)
                                     -36.5   slack (VIOLATED)

Every setup miss is in the ``stall_broadcast`` group, from one bit of
lane 0's registered transform command to the write data register of its
sum memory. The bit selects a butterfly operand on about 50 loads, which
takes 273 ps through two BUFx24 stages before the operand multiplexer.
The 32-bit butterfly sum follows (about 500 ps) and closes the cycle. The
worst path of the ``clk`` group has 17.3 ps of slack. All hold misses
(up to 25.9 ps at FF) are at the macro data inputs.

=====================  ===============  ===============
Figure                 place-02         place-03
=====================  ===============  ===============
Lanes                  4                2
Setup WNS at SS        -200.3 ps        -36.5 ps
Setup TNS at SS        -20,952 ps       -160.5 ps
Hold WNS at FF         -25.7 ps         -25.9 ps
Cells                  83,227           45,522
Design area            17,983 um2       9,997 um2
Utilization            60.1%            59.1%
Place stage run time   1,578 s          680 s
=====================  ===============  ===============

The CI gate (``make check-flow check-floorplan``) passed on this
database, in 44 s. After the last edits to the flow scripts the whole
flow was run again from synthesis and gave the same figures. Placed
without the timing-driven passes, as the CI gate does, the same netlist
gave -58.8 ps and -250.0 ps, with the place stage taking 97 s.

``signoff run --early`` on this database passed everything that it runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
   PASS  exceptions   3 of 3 items passed, 36 s
   PASS  constrained  19 of 19 items passed, 36 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          20 of 20 items passed, 36 s
   SIGNOFF PARTIAL cumbia_pre (not signed off): 5 passed

Not checked: no ``repair_timing``, hold repair, clock tree or routing was
run, so the slacks are before timing repair. Scan chains are not
stitched. SLVT is not used yet.

Run place-01: first placement of the full RTL
=============================================

The first synthesis of the complete RTL used Yosys's default ABC script
with the 888.8 ps target. The netlist held 72,542 cells (15,118 um2 with
the macros), and the outline came out at 197.802 x 158.220 um for 54%.
Placement followed the plan: timing-driven global placement, port
buffers, ``repair_design`` and detailed placement.

Timing after placement at SS was far off, and the two worst path groups
had separate causes.

.. code-block:: text

   wns max -1527.1
   tns max -5990659.5
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_result.res_data[37]_reg
       13   22.3  107.6   62.0  331.5 v input13053/Y (BUFx2_ASAP7_75t_L)
       16   20.9   28.2   58.1  389.6 v load_slew902/Y (BUFx12f_ASAP7_75t_L)
       16   20.6   24.2   35.8  425.4 v load_slew901/Y (BUFx12f_ASAP7_75t_L)
       ...                                  (60 more buffers in series)

   Startpoint: g_lane[3].u_lane.bcast_transform[6]_reg
   Endpoint: g_lane[3].u_lane.difference_negative_reg
       2    2.7   41.6  823.6 v _114044_/Y (MAJx2_ASAP7_75t_L)
       2    2.8   40.1  863.8 v _114049_/Y (MAJx2_ASAP7_75t_L)
       ...                                  (ripple carry)

``scan_en`` drives the SE pin of all 10,740 scan flops once they are
swapped in. ``repair_design`` fixed its slew by cutting the net into a
chain of more than 60 buffers, so the last flops saw it 1.8 ns late. The
second group ran through the 32-bit prefix adder of the readout
difference, which ABC had rebuilt into a ripple of MAJ cells.

Fix: synthesis maps with a delay script of its own (``flow/abc.script``)
instead of the default one, and the final ``repair_design`` buffers by
gain, which builds trees instead of chains.

=====================  ===============  =====================
Figure                 place-01         after the fix
=====================  ===============  =====================
Setup WNS at SS        -1527.1 ps       see place-02
Setup TNS at SS        -5,990,660 ps    see place-02
Hold WNS at FF         -14.9 ps         see place-02
Cells after synthesis  72,542           74,345
Utilization            55.8%            see place-02
=====================  ===============  =====================

Not checked in this run: hold repair, clock tree, routing and every
sign-off check after placement.

Run four-route-03: the fixes of signoff-15, and signoff-16
==========================================================

Run four-route-02's tree (``5_1_tree.odb``) went through the flow again
from the scan stage, in the second checkout at commit e1a6cc5, with the
derivative's new settings: chain ends on the ungated tree, slew repair
ahead of the ECO's timing repair, and an ECO hold margin of 15 ps. The
stages ran as the make recipes run them, in a build folder of their
own, at 8 threads.

===================  ========  =========================================
Stage                Time      Result
===================  ========  =========================================
Scan                 5 s       every chain end on the ungated tree
Repair after tree    265 s
Global route         261 s     587.5 mm, no overflow
Detailed route       1,615 s   0 markers
ECO round 1          1,905 s   1 slew buffer, 2,374 hold buffers,
                               23,368 nets routed again, 0 markers
ECO round 2          about     141 hold buffers, 2,073 nets, 0 markers
                     900 s
===================  ========  =========================================

``signoff run signoff/cumbia_pre_4lane.toml`` (signoff-16) passed 29
checks and failed only ``record``, since the derivative has no recorded
sign-off yet:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       run: runs/signoff.csv has no row for cumbia_pre_4lane
   SIGNOFF FAIL cumbia_pre_4lane (not signed off): 29 passed; failed: record

=======================================  ==============  ==============
Figure                                   signoff-15      signoff-16
=======================================  ==============  ==============
Setup at SS, func                        +13.2 ps        +16.7 ps
Hold, every endpoint and input port      +1.5 ps         +14.4 ps
Port registers from the mean, SS         47.8 ps         32.4 ps
Worst signal slew, SS                    325 ps          297 ps
Hold buffers                             2,569           4,895
Cells (taps apart)                       81,003          83,336
Wire                                     446.6 mm        449.5 mm
IR drop, VDD and VSS                     1.11%, 0.83%    1.12%, 0.84%
Power on the workload at TT              89.8 mW         89.9 mW
=======================================  ==============  ==============

The freeze paths after routing, from the stall report: the ready
freeze's 208 endpoints at +133.7 ps of setup at SS and +17.0 ps of hold
at FF, the gap freeze's 292 at +166.6 and +35.4 ps, and the
``stall_broadcast`` group at +19.5 ps at SS and +15.0 ps of hold at FF.

The 15 ps hold margin doubled the hold buffers. Most of them went in
the first round, at the acquisition inputs and the lanes, whose hold
read -21.7 ps before it. The margin is larger than the block's 9 ps
because routing the repairs lost up to 7.5 ps in run four-route-02; a
smaller one was not tried.

Not done in this run: the recorded and release sign-offs, the views
and own checks on this layout. The run was made outside make in a
second checkout, so a release needs the whole flow again from a fresh
clone.

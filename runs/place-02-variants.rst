Runs place-02a to place-02c: buffering and timing-driven placement
==================================================================

Three variants of the place stage were run on the netlist of place-02
(74,345 cells at ``LANES`` = 4), each from the same scan-swapped database
with 4 threads, to choose how the flow buffers and whether the
timing-driven passes earn their run time.

========  ===================  =================  =========  =============  ===========  ========
Run       ABC buffers          Repair             Placement  Setup WNS/TNS  Utilization  Run time
========  ===================  =================  =========  =============  ===========  ========
place-02  kept                 gain buffering     timing     -200 / -20.9   60.1%        26 min
place-02a removed              gain buffering     plain      -247 / -23.6   59%          3.4 min
place-02b removed              gain buffering     timing     -211 / -19.8   59%          25 min
place-02c kept                 max fanout 24      timing     -276 / -409    55%          24 min
========  ===================  =================  =========  =============  ===========  ========

WNS and TNS are in ps and ns at SS. Without gain buffering (place-02c) a
fanout limit of 24 kept the area down but left 409 ns of negative slack,
because ``repair_design`` then splits large nets into chains. Removing
ABC's buffers before placement cost nothing and removed the buffer-pair
chains of place-02. The timing-driven passes gained 36 ps of WNS and 16%
of TNS over plain placement, for seven times the run time, almost all of
it in their trial repairs.

.. code-block:: text

   [WARNING RSZ-0149] -buffer_gain is deprecated
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining

``-buffer_gain`` only selects the pre-placement buffering mode (its value
is ignored, so gains of 4 and 8 gave identical results), so the flow
asks for ``-pre_placement`` directly.

Fix: the place stage removes ABC's buffers, keeps the timing-driven
passes, and repairs with ``repair_design -pre_placement``. The CI gate
places without the timing-driven passes (``TIMING_DRIVEN = 0``), because
what it checks does not depend on them.

Not checked: only setup and hold before timing repair were compared, and
no variant was routed.

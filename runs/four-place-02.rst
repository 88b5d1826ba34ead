Run four-place-02: residual adder operands registered
=====================================================

Run four-place-01 placed the derivative with three result unit paths
through the residual adder at -38.6, -33.6 and -30.2 ps, about 40 ps
worse than the same paths of the block. Each started at the residual
state register, whose decode selected the adder's operands. Patch 02
registers the adder's two operands and its low carry in the cycle
before each add. The sums take the same cycles as before, and the 12
bench runs passed on the patched RTL (5,457 transform cycles).

The derivative was synthesized and placed again in a second checkout,
at 4 threads for the placement.

======================================  ==============  ==============
Figure                                  four-place-01   four-place-02
======================================  ==============  ==============
Setup WNS at SS                         -46.6 ps        -25.5 ps
Setup TNS at SS                         -1,833.8 ps     -454.7 ps
Hold WNS at FF                          -25.8 ps        -25.8 ps
Worst result unit endpoint              -38.6 ps        +11.8 ps
Worst path from ``ready_freeze``        +302.9 ps       +302.5 ps
Worst path from ``gap_freeze_n``        +149.9 ps       +195.7 ps
Cells after placement, taps included    80,287          80,299
Place stage                             2,534 s         2,332 s
======================================  ==============  ==============

What misses now is the lanes' own logic: the victim fit's rounding
chain (``fit_coefficient``, -25.5 ps) and the butterfly's operand
select in the ``stall_broadcast`` group (-23.6 ps). Both are the
block's paths, which timing repair after the tree closes there, and
the placed WNS is 2.9% of the period.

The unit centroids moved by less than 5 um. The configuration registers
stay east of the field's centre line (120.1, 80.5 um).

The plan puts the configuration registers in the west strip. They
drive 479 loads in the result unit and 212 in the sequencer, against
39 in lane 0, and the read-back path and the shadows of the result
unit's windows draw them east. A fence in the west strip was not tried,
since the block's fence trial (run place-08) could not be legalized.
The floorplan check holds them west of the east strip, as in the block,
and the deviation stays open.

Run route-02: second pass from RTL to GDS, with the ECO stage
=============================================================

The whole flow ran again from synthesis under ``FLOW_OUT=build/flow``
with 8 threads, with four changes against route-01:

- synthesis keeps the RTL's register names (below);
- the clock trunk rule doubles the spacing only, since M5 takes only
  wires of its drawn widths;
- the scan chains are stitched after the tree, by clock leaf (run
  cts-02), with a hold margin of 5 ps at the clock-tree stage;
- timing is repaired again after global routing, and once more on
  extracted parasitics after detailed routing (run eco-01).

Register names
--------------

Route-01 failed the RTL comparison on 386 registers while the final
netlist equalled the synthesized one. Three naming faults in synthesis
caused it, and ``synth.tcl`` now avoids each:

- The memory pass widened every register array with constant indices
  into one word named after element 0, so ``fold_stage[0][6]_reg`` held
  ``fold_stage[1][0]``. Arrays are now mapped word by word first
  (``memory -nowiden``).
- A net with several names kept its alphabetically first one, so the
  flops of ``fold_stage[2]`` were named ``fold_slot``. The wires that
  registers drive are now marked, which makes them win.
- FSM recoding turned ``step``, ``record_state``, ``residual_state`` and
  ``summary_state`` one-hot, under names the RTL does not have.
  Recoding is now off (``-nofsm``).

Synthesis then gave 43,859 cells and 6,789 flops, against 44,326 and
6,812, all of the flop difference in the four state machines.

Stages
------

The table gives the figures after each stage, at SS for setup and FF
for hold, from the flow's own reports (placement and global-route
parasitics before the ECO, extracted ones in it).

=================  ========  ===========  ===========  ========  =======  ===========
Stage              Time (s)  Setup (ps)   Hold (ps)    Cells     Util.    Other
=================  ========  ===========  ===========  ========  =======  ===========
Synthesis          71                                  43,859
Placement          740       -29.1        -25.7        44,364    59.1%
Clock tree         27                                                     50 trunk nets
Scan               2                                                      1,550 leaf changes
Repair             90        0.0          0.0          48,107    61.7%    2,928 hold buffers
Global route       113       0.0          0.0          48,261    61.7%    no overflow, 144 hold buffers
Detailed route     990                                                    0 markers
ECO                822       +14.1        +8.0         48,537    61.9%    +276 cells, 0 markers
Fill and GDS       13
=================  ========  ===========  ===========  ========  =======  ===========

Placement missed by 29.1 ps on the lanes' broadcast write data into the
sum memory, 29 ps worse than place-04, after the state machines stayed
binary. Repair after the tree closed it. Global routing read -26.5 ps
before its repair and 0.0 after it.

The ECO read the routed design with extracted parasitics at SS, TT and
FF: setup +18.5, +130.6 and +178.4 ps, hold -3.2, +1.8 and 0.0 ps. Its
first attempt stopped in detailed routing on a pin without access point
beside a new cell:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sequencer.decision_delay\[3\]\[9\]_reg/SI does not have access point

The ECO now also clears the wires of cells within four sites of any
new, resized or moved cell (3,433 nets in all), and retries with a
wider neighbourhood if the router stops again. The second attempt
routed clean in 822 s.

Correction: this record first gave 12 hold buffers for the ECO, read
from one line of its log. The ECO added 276 cells (48,537 against
48,261 after global route); its setup and hold repairs were not
counted apart.

Sign-off
--------

The whole sign-off run on this layout (signoff-02, about 17 minutes
with six cores) passed every check that could be judged. It failed only
because the rows of ``signoff/pending`` for setup, hold, routing, drc
and rtl had nothing left under them, and record was open:

.. code-block:: text

   FAIL  slack        36 of 38 items passed, 290 s
           fail pending/setup/func/SS: nothing fails under the pending row ...
   FAIL  routing      6 of 7 items passed, 371 s
   FAIL  drc          3 of 5 items passed, 872 s
   FAIL  rtl          7 of 9 items passed, 965 s
           note: not a full proof: 1 of 21365 compare points rest on 20000 random cycles (u_sequencer.first_position[9])
   figures: ... setup_slack_ns=0.01801 hold_slack_ns=0.002422 ... power_mw=48.479

The rows were removed and the whole run was made again with
``--record`` (run signoff-03).

Not checked
-----------

The sign-off's drc ran on 42 of the die's 208 windows, as it chooses;
other windows were not drawn. ``u_sequencer.first_position[9]`` rests
on the random runs of the RTL comparison, not on a proof.

Run eco-04: setup margin of the ECO
===================================

Route-06 signed off at +4.5 ps of setup at SS, 2.3 ps below route-05,
on the result unit's residual update. Its timing at SS reads as
follows.

::

    278.8  ^ u_result.residual_state[1]_reg/CLK
    333.7  ^ u_result.residual_state[1]_reg/QN
    ...    two BUFx24 fanout trees of 33 and 38 loads, then 17 stages
   1065.9  v u_result.fold_sum[42]_reg/D
    219.5    clock network delay at the capture flop
      4.5    slack (MET)

The capture flop is clocked 59 ps before the launch flop, so the path
carries the skew of two branches of the tree. The ECO repairs setup
only to its margin, which was 3 ps, so it left the path alone.

Trial
-----

A third ECO round was run on route-06's final ECO database with the
setup margin at 10 ps and everything else unchanged. Repair swapped
pins on two instances and routed four nets again with 0 markers. On a
new extraction the block reads as follows.

======  ============  ============
Corner  Before        After
======  ============  ============
SS      +4.50 ps      +11.59 ps
FF      hold +9.01    hold +9.02
======  ============  ============

The ECO's setup margin is now 10 ps. Setup at SS then stays above
route-05's +6.8 ps with the few picoseconds that rerouting took in
route-06 (0.4 ps between the rounds).

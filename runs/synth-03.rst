Run synth-03: the RTL comparison's last undecided point
=======================================================

The sign-off's RTL comparison of route-02 proved every compare point
but one, which rested on random runs:

.. code-block:: text

   note: not a full proof: 1 of 21365 compare points rest on 20000 random cycles (u_sequencer.first_position[9])

Its list of points that are not proved gave the register as undecided:

.. code-block:: text

   undecided registers u_sequencer.first_position[9]

Cause
-----

``first_position`` in the transform sequencer is a 10-bit counter
without reset. The first-stage setup clears it, and it counts only while
it is at most 510, so it stops at 511 and bit 9 is never set again.
Synthesis keeps bit 9 as a flop that holds or clears, which is the
RTL's next state, but in every run from reset the bit stays 0 and the
flop has no reset, so the comparison leaves it to random runs. A flop
that holds this bit can't be proved, whatever its gates.

Fix
---

``synth.tcl`` ties the bit low: an init value of 0 on the counter, one
``opt_dff`` that removes the bit's enable and clear and a second
``opt_dff -sat`` that finds it constant, then the init value is taken
off again. Yosys reports the one bit:

.. code-block:: text

   Setting constant 0-bit at position 9 on ... ($sdffe) from module transform_sequencer$cumbia_pre.u_sequencer

Before its first clear the RTL holds the bit unknown, which the
comparison matches with either value. Narrowing the counter to 9 bits
in the RTL closed the point in the same way, but the RTL is frozen, so
the synthesis setting was taken.

Figures
-------

The comparison ran alone (``--only rtl``, 2 threads) on floorplan
databases of each netlist, which hold the synthesized netlist
unchanged.

=====================  =======  ===========  =====  ===========================  ============
Netlist                Cells    Area (um2)   Flops  Sequencer cells, area (um2)  RTL compare
=====================  =======  ===========  =====  ===========================  ============
Before                 43,863   8,567.10     6,789  4,114, 558.81                1 point on random runs
Bit tied (this run)    43,968   8,576.39     6,788  4,219, 568.10                6 of 6 items, all proved
=====================  =======  ===========  =====  ===========================  ============

ABC remapped the sequencer once the bit was gone, which accounts for
all of the change. The routed design and the whole sign-off with this
netlist are run route-04.

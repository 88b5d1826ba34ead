Run checks-02: four-state check of control outputs after reset
==============================================================

``checks/reset_xcheck.sv`` runs the RTL in Icarus with four-state
values (``make check-reset-x``). Reset is held for four cycles with
unknown acquisition data and ``res_ready`` low, then the block idles
for 400 cycles with unknown data on the port and a random sink, and
takes 24 register reads between known sample words. From the third
edge after reset ends, ``pt_valid``, ``res_valid`` and ``scan_out`` are
checked for unknown values in every cycle, and each transferred beat
for an unknown kind. Data registers start unknown, since only control
registers are reset (DR-13).

.. code-block:: text

   XCHECK PASS: 897 cycles, 24 beats, no unknown control output after reset

The same check on a copy of the RTL in which ``res_valid`` has lost its
reset (``make check-reset-x-fault``, planted by
``checks/reset_xcheck_fault.py``) fails, because the output register
then holds an unknown value until the sink first raises ``res_ready``:

.. code-block:: text

   XCHECK FAIL 7000: pt_valid=0 res_valid=x scan_out=00000000
   XCHECK FAIL: 2 failures

Not checked: the netlist (only the RTL runs here), and words with
unknown data and ``acq_valid`` high, which leave unknown data in the
block by design.

Run signoff-03: whole sign-off of route-02 with --record
=========================================================

With the stale rows of ``signoff/pending`` removed, ``make signoff
SIGNOFF_ARGS=--record`` found every flow stage of route-02 up to date
and ran ``signoff run signoff/cumbia_pre.toml -j 6 --record`` whole, in
about 17 minutes, then the own checks and the hand-off views.

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cumbia_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, in ps, is given below.

======  =====  =======  =======
Mode    Corner Setup    Hold
======  =====  =======  =======
func    SS     +18.0    +2.4
func    TT     +125.5   +7.4
func    FF     +175.4   +2.7
shift   SS     +6,772   +2.4
shift   TT     +6,830   +7.4
shift   FF     +6,860   +2.7
======  =====  =======  =======

The worst setup path runs from ``u_result.residual_state[0]_reg`` to
``u_result.remainder[4]_reg``, and the worst hold path from
``acq_data[12]`` to ``u_pass.stage_data[12]_reg``. The other figures:

- clocks: 6,793 clock pins, latency 329.7 ps at SS, skew 59.6 ps, port
  registers within 20.3 ps of the mean (limit 44.4), slew 56.6 ps at TT
  (limit 60);
- ir: 1.28% on VDD and 1.38% on VSS (9.6 mV), with the supplies fed
  over their M9 pins;
- power: 48.5 mW (27.0 internal, 4.9 switching, 0.6 leakage, 7.4 in
  the clock);
- routing and drc: no router marker, no deck marker in the rules it
  judges (22,036 markers of 16 rules that stock blocks break too are
  not judged), 250.7 mm of wire, 487,501 vias; LVS and equivalence pass;
- rtl: every output, register, clock, reset and macro input proved
  equal to the RTL but ``u_sequencer.first_position[9]``, which rests
  on 64 random runs of 20,000 cycles;
- bench: 12 of 12 runs, 5,457 cycles a transform; coverage 98.8% of
  lines and 98.4% of branches; mutants 93.3% of 30 and 95.0% of 20;
- placement: 48,537 cells, 62.3% of the core.

Not run: the sign-off's drc drew 42 of the die's 208 windows.

.. ----------------------------------------------------------------------
.. microarchitecture.rst
.. Unit boundaries and internal interfaces
.. ----------------------------------------------------------------------

==============================
Cumbia-PRE Microarchitecture
==============================

1 Data Path
===========

The acquisition port registers the west inputs (stage 1). The pattern
lock works on stage 1 and registers the position of each UI, and the
acquisition port registers the samples once more, so that the UI
stream reaches the sequencer and the lanes at stage 2 with its
position. The sequencer folds the stage-2 UIs into F, runs the
transforms and broadcasts one command stream to every lane. The lanes
deliver taps and their squares, in step, to the result unit, which
forms beats, energies and the cursor and drives the east port.

The configuration registers take packets from stage 1. They hold the
register file, the shadow copies of the record fields, the reciprocal
of N and the read-back queue.

2 Engine Interface
==================

The engine is the sequencer with its lanes. Its signals to and from
the other units are listed below. Stage-2 signals are registers.

2.1 UI Stream
-------------

The UI stream comes from the acquisition port and the pattern lock,
aligned at stage 2.

====================  =====  ========================================================
Signal                Width  Meaning
====================  =====  ========================================================
``ui_valid``          1      A sample word (UI) is at stage 2 in this cycle
``ui_start``          1      Its start bit
``ui_locked``         1      The lock was locked before this UI; ``ui_position`` holds
``ui_position``       9      PRBS position of this UI, 0 to 510
``ui_samples``        40     Its four samples, as in the acquisition word
``lock_restart``      1      Pulse: a ``LOCK_POLY`` write restarted the lock; no later
                             UI has ``ui_locked`` until the lock is locked again
====================  =====  ========================================================

2.2 Record Fields
-----------------

The record fields come from ``config_registers``. They are the shadow
copies, loaded at the end of the cycle in which ``record_accept`` is
high, and stable until the next accept.

==========================  ========  =================================================
Signal                      Width     Meaning
==========================  ========  =================================================
``rec_periods``             9         N, 1 to 256
``rec_reciprocal``          37        ceil(2^36 / N)
``rec_reciprocal_valid``    1         Set at most 64 cycles after the accept
``rec_first_phase``         2         First phase
``rec_aggressors``          2         Aggressor count, 0 to 3
``rec_isi_pre``             4         Pre-cursor taps of the ISI window
``rec_isi_post``            5         Post-cursor taps, already limited to 16
``rec_victim_pre``          4         Victim span taps before the cursor
``rec_victim_length``       5         Victim span length, already limited to 16
``rec_victim_poly``         9         Victim polynomial
``rec_agg_poly``            3 x 9     Aggressor polynomials, [a*9 +: 9]
``rec_agg_state``           3 x 9     Aggressor states at position 0
``rec_agg_start``           3 x 9     Window start lags, already reduced mod 511
``rec_agg_length``          3 x 5     Window lengths, already limited to 16
==========================  ========  =================================================

2.3 Engine Outputs
------------------

====================================  =========  ==================================================
Signal                                Width      Meaning
====================================  =========  ==================================================
``record_accept``                     1          Pulse: the stage-2 UI starts an accepted record
``record_ignored``                    1          Pulse: a start bit was ignored
``record_abandoned``                  1          Pulse: a folding record was abandoned
``engine_busy``                       1          A record is folding or transforming, or its beats
                                                 are not all sent
``engine_folding``                    1          A record is folding
``transform_cycles``                  16         Largest transform count of the record
``summary_start``                     1          Pulse: every transform is done; the energies of the
                                                 lanes are final
``tap_valid``                         1          A tap of every lane is at the engine outputs
``tap_kind``                          2          0 main readout, 1 cursor re-read, 2 aggressor readout
``tap_lag``                           9          Lag k of the tap
``tap_in_window``                     1          Re-read: lag in the ISI window. Aggressor: 1
``tap_last``                          1          Last tap of this readout
``lane_tap``                          L x 20     H of each lane, [j*20 +: 20]
``lane_square``                       L x 29     sq(H) of each lane
``lane_sample_energy``                L x 36     Q of each lane, final at ``summary_start``
``lane_fold_energy``                  L x 44     Sum of y^2 of each lane, final at ``summary_start``
====================================  =========  ==================================================

A tap is taken by the result unit in a cycle with ``tap_valid`` high
and ``ready_freeze`` low. While ``ready_freeze`` is high the engine
holds every tap output unchanged.

2.4 Engine Inputs from the Result Unit
--------------------------------------

==================  =====  ===================================================================
Signal              Width  Meaning
==================  =====  ===================================================================
``ready_freeze``    1      Register: freeze the transform and result path in this cycle
``cursor_valid``    1      The cursor of the main readout is known; held until the record ends
``cursor_lag``      9      Lag c of the cursor
``record_done``     1      Pulse: the last beat of the record was transferred at the port
==================  =====  ===================================================================

3 Freeze Registers
==================

``ready_freeze`` is one register in the result unit, set for the next
cycle when ``res_valid`` is high and ``res_ready`` low, or when a
read-back takes the next output cycle. It is replicated and buffered to
every lane, and the lanes and the sequencer register no further copy
before using it. The gap freeze is the stage-2 ``ui_valid`` register,
inverted. Registers on these nets and the broadcast registers carry the
stems ``ready_freeze``, ``gap_freeze`` and ``bcast_`` in their names, so
that the ``stall_broadcast`` path group finds them.

4 Engine Pipelines
==================

Slot s is the cycle in which the sequencer's broadcast register holds a
command. The lane's copy holds it in slot s + 1, the SRAM wrapper's
input registers in s + 2, and read data is in the wrapper's read
register in s + 4. The lane command is 72 bits: 17 for the fold and 53
for the transform (``rtl/cumbia_pre_pkg.sv``).

The pipelines of the transform steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Pipeline
   * - Fold
     - F word read before the first sample of its pair, add four slots after the command, write-back four or five slots after the pair's last sample. Position 510 lives in a lane register.
   * - Permuted first stage
     - F read in s, victim bits in s + 1, y' in s + 3, P write or read in s + 4, merge write in s + 7. A slot whose merge falls due takes no new position. The first arrival at a word is always a plain write issued before the second arrival's read, and the single-port accesses run in issue order, so there is no read-after-write hazard.
   * - In-place stages
     - Groups of four slots: read w, read w', then the two writes of the previous pair. A is captured in s + 3, B in s + 4, the sum written in s + 6 and the difference in s + 7. Pairs run in rising address order, so a stage turn costs no cycle.
   * - Readout and re-read
     - Read in s, S - r in s + 3, tap and square at the lane outputs in s + 12. The readout mask of a window start is computed by square-and-multiply in nine cycles.
   * - Scaler
     - Radix-8 Booth multiply of \|2(S - r)\| by ceil(2^36 / N) over three stages. Bits 34:26 of the product decide whether the remainder is below, at or above one half, exactly for every N up to 256, so no correction step is needed.

The measured cycles of a main transform with ``res_ready`` high are
given below (workload run).

=======================================  ======
Step                                     Cycles
=======================================  ======
Permuted first stage and its tail        772
In-place stages 2 to 9                   4,100
Read of word 0 (S)                       1
Readout and its tail                     523
Cursor wait, mask computation            12 to 15
Re-read and its tail                     44
Total                                    5,455
=======================================  ======

An aggressor transform with a 16-lag window takes about 4,902 cycles.

5 Freeze Groups and Clock Gates
===============================

Each register group takes one freeze through its clock gate, and reset
forces every gate enable on. The groups are as follows.

- Gap freeze (enabled by a UI or the drain after the last UI): the
  sequencer's fold generator and UI counters, the fold broadcast
  register, and the lane's fold pipeline, position-510 register and Q.
- Ready freeze: the sequencer's step machine, address generators,
  transform broadcast register, tap outputs and ``summary_start``, and
  every other lane register, including the sum of y\ :sup:`2` and the
  P wrapper.
- F wrapper: the gap freeze during the fold and the ready freeze during
  the transforms. The wrapper holds no access at the switch.
- Ungated: the record state machine, the drain and mode broadcast
  registers, the cycle counter, the wrappers' read-in-flight and skid
  flags, the port registers, the output registers and the ready freeze
  register.

A lane holds 12 clock gates (fold, transform, two operand captures,
coefficients, S, and the input, read and skid registers of each
wrapper), the sequencer two and the result unit three. The macros take
the freeze on their chip enable, through one AND gate after the
wrapper's enable register, because a registered enable would act one
cycle late and leave two reads in flight.

.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

========================
Cumbia-PRE Design Review
========================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, clock
and power plans, and the design's own hazards. Each fault below was
shown by a failing case. The fix is in the specification, and the last
column names the testbench run (numbered as in the testbench README),
model test (``model/test_model.py``) or flow run that covers it.

2 Findings
==========

The findings are listed below. DR-1 to DR-15 came from the first review
of the plan, DR-16 to DR-20 from a second reading of the plan and the
requirements, and DR-21 to DR-23 from writing the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A freeze starts one cycle after its port register, so one macro read is in flight. With back-to-back reads the single read-data register was overwritten: tap t-2 lost and tap t-1 repeated. In the fold, a gap between the two samples of a word let the next prefetch overwrite the current word.
     - Serious
     - Two-entry read buffer in the SRAM wrapper, released in order.
     - Bench runs 4 to 6: one-cycle ``res_ready`` sweeps in the readout, injected reads that freeze every slot of the read/read/write/write pattern, and a gap between the two samples of a fold word.
   * - DR-2
     - h[k] = (r[k] + S) / (512 N) gave -199.06 for a true cursor of 200 and 0.94 LSB on every zero tap.
     - Serious
     - h[k] = (S - r[k]) / (512 N) with data bit 1 as +1.
     - Model test 1 (direct 511 x 511 least-squares solve). Every bench run.
   * - DR-3
     - Crosstalk summed over all 511 taps equals (sum y\ :sup:`2` + S\ :sup:`2`) / (512 N\ :sup:`2`) for any m-sequence, so with no aggressor the block reported 868,788 LSB\ :sup:`2`.
     - Serious
     - Crosstalk over a programmed window of each aggressor's taps, with the victim fit subtracted from y in each aggressor's first stage.
     - Model test 3. Bench run 6 (crosstalk case).
   * - DR-4
     - With ``res_ready`` low through a reset, closed clock gates kept the skid pointers, and a stale tap beat left after reset.
     - Serious
     - Reset forces every gate enable on. The ready freeze register resets to not frozen. See DR-21 for the gap register.
     - Bench run 9: reset with ``res_ready`` and ``acq_valid`` low, mid-fold and mid-readout.
   * - DR-5
     - A new lock polynomial waited for a record start, which needs lock, so lock never happened.
     - Serious
     - The lock polynomial takes effect when written and restarts the lock. It is shadowed for the record at the accepted start (DR-20).
     - Bench run 7 (lock case).
   * - DR-6
     - With N = 1 and ``res_ready`` low for ten cycles during the fold, the residual read -10,444,840 instead of 0.
     - Serious
     - Every register group takes exactly one freeze. Fold and squared-sample sums take only the gap freeze.
     - Bench run 11: ready freeze during the folds with N = 1, residual exactly zero.
   * - DR-7
     - After a record's last UI the gap freeze held the last pair short of F.
     - Serious
     - The fold drains whatever the gaps, and the first stage starts after the last F write.
     - Bench run 4, and the last word of every case: ``acq_valid`` low until all beats have left.
   * - DR-8
     - M6 and M8 both run horizontally, so the M8/M9 mesh did not reach the core grid.
     - Serious
     - Vertical M7 straps with the kit's cut pitches.
     - Flow: ``check_power_grid`` after the grid stage.
   * - DR-9
     - With every sample at -512 and three aggressors, crosstalk reached 2\ :sup:`50.6` at 20 fraction bits.
     - Minor
     - Squares kept to 10 fraction bits, saturating 48-bit accumulators.
     - Bench run 5 (extremes case). Model test 7.
   * - DR-10
     - Case analysis on ``scan_en`` in the flow hid the shift paths from hold repair.
     - Minor
     - The flow SDC leaves ``scan_en`` free. Sign-off modes hold it.
     - Sign-off: hold in ``shift`` at FF.
   * - DR-11
     - A fifth read during the 515-beat readout found the queue full with ``res_ready`` high.
     - Minor
     - A waiting read-back takes the next output cycle through a one-cycle freeze.
     - Bench run 8 (reads case and overflow).
   * - DR-12
     - Four scalers and squarers took about 9,300 cells in an 8,500-cell result unit.
     - Minor
     - Each lane carries its own scaler and squarer.
     - Flow: cells per unit at synthesis.
   * - DR-13
     - A reset on every data register cost about 5,000 cells.
     - Minor
     - Only control registers are reset.
     - Four-state simulation after reset.
   * - DR-14
     - A four-entry skid FIFO never held more than one beat.
     - Minor
     - One skid register.
     - RTL assertion, bench runs 2, 3, 10 and 11 (random ``res_ready``).
   * - DR-15
     - About 40 clock gates were planned against at least 55 needed.
     - Minor
     - About 60 gates, with port registers on ungated branches.
     - Clock skew and latency at the port registers after the tree.
   * - DR-16
     - A packetizer that holds ``res_ready`` low until it sees ``res_valid``: the registered low ready froze the transform while no beat was waiting, so no beat ever appeared.
     - Serious
     - The stall is registered as ``res_valid`` high and ``res_ready`` low. The output registers load when ``res_ready`` is high or ``res_valid`` is low.
     - Bench run 12 (sink that waits for ``res_valid``).
   * - DR-17
     - Idle data bits of zero seeded the LFSR with state 0, which predicts 0 forever, so lock was declared on an idle link and every position mapped to index 0.
     - Serious
     - An all-zero seed is rejected and seeding continues until the state is not zero.
     - Bench run 7 (idle zeros before the pattern). Model test 6.
   * - DR-18
     - Position 0 was the UI that completed the confirmation, so it moved with the lock time, and a programmed aggressor start state placed the aggressor's response 100 lags away after a later lock.
     - Serious
     - Position 0 is the UI at which the victim state is 0x001, found after the confirmation, and the aggressor states are defined there.
     - Bench run 7 (relock). Model test 6.
   * - DR-19
     - With no aggressor and a 64 LSB postcursor outside the ISI window, the postcursor stayed in y and gave about 128 LSB\ :sup:`2` of false crosstalk, against 25 for a real 5 LSB tap.
     - Serious
     - A victim span, programmed apart from the ISI window, sets which victim taps are subtracted. The re-read covers 32 lags around the cursor.
     - Bench run 6 (crosstalk with and without the span). Model test 3.
   * - DR-20
     - A ``LOCK_POLY`` write during stage 5 of a transform changed the readout permutation of the running record, or abandoned it after part of its beats had left.
     - Serious
     - The polynomial is shadowed at the accepted start. A write abandons only a record that is still folding, and a running transform finishes from the copies.
     - Bench run 7 (writes during a fold and during a transform).
   * - DR-21
     - A gap register that resets to not frozen presents a UI of unknown samples in the first cycle after reset.
     - Minor
     - The stage-2 UI register resets to no UI. Reset still reaches every frozen register, because it forces the gate enables on.
     - Bench runs 9 and 10 (first accepted cycle after reset).
   * - DR-22
     - The locked throughput goal needs the transform cycle count, which the ports do not show, and the bench may not reach inside the block.
     - Minor
     - Register ``CYCLES`` holds the longest transform of the last record.
     - Bench run 1 (figure ``transform_cycles``).
   * - DR-23
     - The residual term y\ :sup:`2` / N per position needs a divider per lane in every first-stage cycle, or loses the fraction.
     - Minor
     - The sum of y\ :sup:`2` is divided once per record: E\ :sub:`res` = 1024 Q - round(1024 Y / N), by a serial divider.
     - Model test 4. Every bench run, run 11 with N = 1.

3 Release 1.2
=============

Release 1.2 clears the bit-error count on a write to ``STATUS``
(specification, revision history). The change was worked through the
same kind of cases, and the faults that a plainer form of it would have
are listed below. The fix and its tests are in the release 1.2 patches
of the specification, model and bench (``eco/``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A clear taken from a register one cycle after the write packet zeroes a differing UI presented right after the packet, which stream order says must be counted.
     - Serious
     - The clear is decoded from the packet in the port registers and loads the count at the end of that cycle, as the ``LOCK_POLY`` clear does.
     - Bench run 4 (differing UIs on both sides of the write, no gaps). Model test ``test_status_clear``.
   * - DR-25
     - A clear that reuses the ``LOCK_POLY`` write's restart zeroes the count but seeds the lock again, and abandons a record that is still folding.
     - Serious
     - The write clears the count alone. Lock state, position, records, shadows, counters and read-back queue stay as they were.
     - Bench runs 4, 7 and 8. Model test ``test_status_clear_keeps_state``. Planted fault ``clear_restarts_lock`` of the ECO's sign-off.

4 Four-Lane Derivative
======================

The plan of ``cumbia_pre_4lane`` (the engine at four lanes, eight
macros, its own outline) was worked through the same way, with the
block's RTL, flow scripts and run records, before the derivative was
built. Its faults and fixes are listed below. DR-30 came from the
derivative's first placement, and DR-31 to DR-33 from its release run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - A copy of the ready freeze placed by lane 0's loads sits about 150 um from the ``res_ready`` pin and leaves about 150 ps for the input wire after the 485 ps input delay, against 190 ps that such a crossing took. A copy loaded from a second register freezes a cycle late, so the skid register is overwritten and each SRAM wrapper has two reads in flight.
     - Serious
     - The ready freeze stays one register beside the pin, with a buffered tree. Any copy sits beside the pin and drives its own lanes. The gap freeze may be copied by its loads.
     - Freeze paths at SS and FF after routing (stall report). Bench runs 2 and 3 (stalls on every cycle at four lanes).
   * - DR-27
     - The worst ``stall_broadcast`` path lies inside a lane's butterfly and has no freeze on it, so a rule on the whole group at placement always fires and copying cannot lift it.
     - Minor
     - The freezes are judged by the paths that start at their registers, after global route or routing. The group stays a sign-off report at SS and FF.
     - Stall report, freeze paths and distances (``make report-stall``), run four-route-02.
   * - DR-28
     - Taps of lanes 2 and 3 placed in result bits 79:48 leave no room for two 20-bit taps, so lane 2 is misplaced and bits 47:40 read zero.
     - Serious
     - Lane j in bits 20j+19 to 20j, lanes 2 and 3 in bits 79:40. Only bit 89 is an allowed constant output at four lanes.
     - Every tap beat of every bench run, checked in full. Model test ``test_tap_beat_lanes``. Planted fault ``lane3_tap_swapped``.
   * - DR-29
     - The flow sets the block's 430 rows of 2,688 sites, links ``cumbia_pre`` and names every view after it, so the derivative fails to link, or lands at 94% utilization with the block's cell name.
     - Serious
     - The product's top, outline and figures come from a settings file of its own, read after the block's. The block's stages stay byte for byte.
     - Run repeat-02 (block rebuilt and compared). Runs four-place-01 and four-place-02.
   * - DR-30
     - At four lanes the residual adder's operand select, decoded from the residual state, missed by 38.6 ps after placement, 43 ps worse than in the block.
     - Minor
     - Both operands and the low carry are registered in the cycle before each add. The sums take the same cycles.
     - Run four-place-02. Every bench run (residual energy checked in every record).
   * - DR-31
     - The ECO's second round put a 94 ps hold buffer on a lane 2 read-data register's output, which also starts a setup-critical adder path. Routing the round's nets cost that path 17.6 ps, and the derivative failed setup by 11.2 ps at SS.
     - Serious
     - A closure stage for the derivative runs a third ECO round on the second's extracted result (+10.3 ps at sign-off). The cause, hold repair without a setup margin of its own, is still in the ECO script.
     - Runs release-20, signoff-19 and signoff-22.
   * - DR-32
     - The router joined two access points of a pin by M1 straight across the pin's own sideways tab. It takes the same-net overlap as legal, but the kit's deck finds the pin's V0 under M1 wider than the cut (V0.M1.AUX.3).
     - Serious
     - The closure stage lists such nets (``flow/pin_tab_wires.py``) and routes them again above M1; ``make report-pin-tabs`` lists them on any layout. The block's 1 and 3 such nets stay, outside the windows its sign-offs drew.
     - Runs release-20, signoff-19 and signoff-22.
   * - DR-33
     - Synthesis of one input gave different netlists between runs (buffer order after insbuf), so a rebuild could not match a recorded netlist byte for byte.
     - Minor
     - Synthesis runs under ``setarch -R``; six runs so made repeated.
     - Run release-20.
   * - DR-34
     - An ECO round retried its detailed route in the same session after the router stopped on a pin without access point. The router kept the stopped call's markers, and every later call in the session reported the same 698, even after every signal net was routed again, so the derivative's first round failed and ``make release`` stopped.
     - Serious
     - Each routing try of an ECO round runs in a process of its own (``flow/eco_route.tcl``); a stopped try clears the next halo's nets and hands the database to the next try. Release 1.2's spare ECO keeps its in-session retry, which its runs never needed.
     - Run release-21.
   * - DR-35
     - ``make release`` gives its two chains two job slots. Once the block's chain had ended, the derivative's chain took the free slot, and the GDS and SPEF makes of its views step ran together; both refresh the stamps of the stages before them through a temporary file of the same name, one lost it to the other, and the release stopped after the derivative's recorded sign-off had passed.
     - Serious
     - Each chain's makes run with ``-j1``; ``four-views``, ``own-faults`` and the views fault targets, whose prerequisites share a stamp or the fault folder, are ``.NOTPARALLEL`` under any ``make -j``.
     - Run release-22.

5 Release 1.3
=============

Release 1.3 changes the RTL of the block and of the derivative for the
fault below (specification, section 16). The fix is release 1.3's RTL
patch, which the derivative applies before its own series.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - After lock, a record of N = 1 is started, and a ``LOCK_POLY`` write follows 20 UIs after the start UI, long before the record's last UI. The sequencer abandoned the record on the pattern lock's registered restart, a cycle after the write was decoded, and the abandon count took one more register. A read of ``EVENTS`` in the next word returned 0x00000000 instead of 0x00010000, a read of ``STATUS`` there still showed the record busy and folding, and a clear of ``EVENTS`` in the next word left the count at 1.
     - Serious
     - The sequencer takes the decoded write and abandons, in that cycle, the record that still folds after the stage-2 UI. The abandon count, ``STATUS`` [3:2] and the record state change at the end of the decode cycle, so the next packet sees them. A write after the last UI still leaves the record to finish.
     - Bench run 8 (``reads`` case) of the block and of the derivative, with the read of ``EVENTS``, the read of ``STATUS`` and the clear of ``EVENTS`` each in the word right after the write. Planted fault ``abandon_late`` of the block's sign-off.

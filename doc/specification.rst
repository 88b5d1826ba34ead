.. ----------------------------------------------------------------------
.. specification.rst
.. Cumbia-PRE block specification
.. ----------------------------------------------------------------------

=================================
Cumbia-PRE Block Specification
=================================

1 Function
==========

Cumbia-PRE extracts the pulse response of one serial-data channel from
its PRBS9 acquisition stream. It is one flat block, ``cumbia_pre``, in
ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). One instance serves each input
channel of the acquisition ASIC.

The acquisition stream enters on the west edge, one 44-bit word per
cycle with no backpressure, and leaves unchanged on the east edge five
cycles later for the trace memory. Inside, a pattern lock finds the
position of every unit interval (UI) in the 511-UI PRBS9 period. On a
record start, ``LANES`` phase lanes (two in this block) fold the samples of
their phase over N periods (1 to 256) into a fold memory, run a fast
m-sequence transform on the folded waveform and scale the result to the
least-squares pulse response. A shared result unit finds the main
cursor across the lanes and accumulates three energies: ISI outside a
programmed window around the cursor, crosstalk from up to three
aggressor patterns, and the fit residual. Taps and energies leave on a
96-bit valid/ready stream on the east edge. Configuration packets
travel in band on the acquisition stream, and read-backs return on the
result stream.

The block has one clock, ``clk``, and two modes: ``func`` (888.8 ps)
and ``shift`` (scan shift at 10 ns).

2 Ports
=======

The ports are listed below. Widths are in bits. Every port is timed
against ``clk``.

=============  ====  =====  ====  ===============================================
Port           Dir   Width  Edge  Description
=============  ====  =====  ====  ===============================================
``clk``        in    1      west  Core clock
``rst_n``      in    1      west  Reset, active low, asynchronous to ``clk``
``acq_valid``  in    1      west  Acquisition word valid, no backpressure
``acq_data``   in    44     west  Acquisition word (section 3)
``scan_en``    in    1      west  Scan enable and clock-gate test enable
``scan_in``    in    8      west  Scan chain inputs
``scan_out``   out   8      west  Scan chain outputs
``pt_valid``   out   1      east  Pass-through valid
``pt_data``    out   44     east  Pass-through word
``res_valid``  out   1      east  Result beat valid
``res_data``   out   96     east  Result beat (section 9)
``res_ready``  in    1      east  Result beat ready
=============  ====  =====  ====  ===============================================

``scan_in`` and ``scan_out`` are declared in the RTL, where
``scan_out`` is tied low. Scan insertion connects them to the chains.

3 Acquisition Word
==================

The word type is bit 43. A cycle without ``acq_valid`` is a gap. A
sample word is one UI. A configuration packet is a gap for the fold and
the pattern lock, because it does not advance the PRBS position.

The sample word (bit 43 low) is laid out as follows.

=======  =========  ==================================================
Bits     Field      Description
=======  =========  ==================================================
43       type       0
42       reserved   Ignored
41       start      Record start: this UI is the first of a record
40       data       Recovered data bit of this UI
39:30    sample 3   Phase 3, signed 10 bits
29:20    sample 2   Phase 2, signed 10 bits
19:10    sample 1   Phase 1, signed 10 bits
9:0      sample 0   Phase 0, signed 10 bits
=======  =========  ==================================================

The configuration packet (bit 43 high) is laid out as follows.

=======  =========  ==================================================
Bits     Field      Description
=======  =========  ==================================================
43       type       1
42:41    reserved   Ignored
40       write      1 writes the register, 0 reads it back
39:32    address    Register address (section 4)
31:0     data       Write data, ignored on a read
=======  =========  ==================================================

4 Registers
===========

4.1 Register Map
----------------

The registers are 32 bits wide. Unlisted bits read as zero and ignore
writes. Unmapped addresses read as zero and ignore writes. Writes to
read-only registers are ignored, except where a write clears a
counter.

=======  ===============  ======  ===========  ==============================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  ==============================================
0x00     ``ID``           RO      0x43505245   Block identifier
0x01     ``STATUS``       RO      see 4.2      Lock state, busy, folding, lanes, bit errors
0x02     ``LOCK_POLY``    RW      0x00000110   [8:0] victim polynomial; a write restarts the lock
0x03     ``RECORD``       RW      0x00000000   [7:0] N-1, [9:8] first phase, [13:12] aggressor count
0x04     ``ISI_WINDOW``   RW      0x00000000   [3:0] pre-cursor taps, [12:8] post-cursor taps
0x05     ``VICTIM_SPAN``  RW      0x00000000   [3:0] taps before the cursor, [12:8] length
0x10     ``AGG0_CFG``     RW      0x00000000   [8:0] polynomial, [24:16] state at position 0
0x11     ``AGG0_WIN``     RW      0x00000000   [8:0] start lag, [20:16] length
0x12     ``AGG1_CFG``     RW      0x00000000   As ``AGG0_CFG``
0x13     ``AGG1_WIN``     RW      0x00000000   As ``AGG0_WIN``
0x14     ``AGG2_CFG``     RW      0x00000000   As ``AGG0_CFG``
0x15     ``AGG2_WIN``     RW      0x00000000   As ``AGG0_WIN``
0x20     ``EVENTS``       RC      0x00000000   [15:0] ignored record starts, [31:16] abandoned records
0x21     ``DROPS``        RC      0x00000000   [15:0] dropped read-backs
0x22     ``CYCLES``       RO      0x00000000   [15:0] longest transform, [31:16] completed records
=======  ===============  ======  ===========  ==============================================

RC registers are read-only, and any write to them clears every field.
Counters saturate at 0xFFFF, except the completed-record count, which
wraps.

4.2 Field Rules
---------------

The ``STATUS`` fields are as follows: [1:0] lock state (0 seeding,
1 confirming, 2 locked), [2] busy, [3] folding, [6:4] ``LANES``,
[31:16] data bits that differed from the prediction since lock
(saturating, cleared when the lock restarts).

Window lengths and post-cursor counts are 5-bit fields whose values
above 16 are taken as 16. A start lag of 511 is taken as lag 0. The
aggressor count field takes 0 to 3.

Polynomials are written as the feedback taps of a Fibonacci LFSR over
the data bits. Bit i-1 of the field is the coefficient c\ :sub:`i` of
x\ :sup:`i`, and the predicted bit is d\ :sub:`n` = XOR of
c\ :sub:`i` d\ :sub:`n-i` for i = 1 to 9. The reset value 0x110 is
x\ :sup:`9` + x\ :sup:`5` + 1 (PRBS9). Every polynomial must be
primitive of degree 9 (bit 8 set), and every aggressor state at
position 0 must be non-zero. A polynomial that is not primitive, or an
aggressor state of zero, gives unspecified tap and energy values, but
the record still produces its full set of beats.

4.3 Shadow Copies
-----------------

The record fields are copied to shadow registers when a record start is
accepted, and the record uses only the copies. They are ``RECORD``,
``ISI_WINDOW``, ``VICTIM_SPAN``, the six aggressor registers and
``LOCK_POLY``. A write after the accepted start changes the next record
only. Read-backs return the registers, never the copies.

``CYCLES`` [15:0] is written when a record completes, with the largest
transform cycle count of that record (section 7.5).

5 Pattern Lock and PRBS Position
================================

5.1 State
---------

The lock keeps a 9-bit state s. Bit j of s is the data bit j UIs
before the newest UI, so s[0] is the newest bit. One step of the
victim LFSR with polynomial c is:

.. code-block:: text

   next(s) = ((s << 1) & 0x1FF) | parity(s & c)

The bench and the model use exactly this step. Only sample words (UIs)
advance the lock.

5.2 Seeding, Confirmation and Alignment
---------------------------------------

The lock has three states. Reset, and any write to ``LOCK_POLY``,
restart it in seeding with s = 0 and both counters at zero.

- Seeding: each UI shifts its data bit d into s (s = ((s << 1) & 0x1FF)
  | d) and counts the filled bits up to 9. When 9 bits are filled and
  s is not zero, the lock moves to confirming with a match count of
  zero. An all-zero state never leaves seeding, so an idle or squelched
  link (data bits all zero) cannot lock.
- Confirming: each UI compares its data bit with parity(s & c). On a
  match, s = next(s) and the match count rises, saturating at 64. On a
  mismatch, the UI is treated as a seeding UI with 9 bits already
  filled: its bit is shifted in, and the lock stays in confirming, with
  the match count cleared, only if the new s is not zero.
- Alignment: a matching UI whose new match count is 64 and whose new s
  equals 0x001 is the locking UI. The lock state becomes locked, and
  the locking UI has PRBS position 0.

Position 0 is therefore always the UI at which the victim LFSR state
is 0x001, whatever the lock time, so aggressor start states keep their
meaning across locks. Alignment takes at most 510 UIs after the 64th
match.

5.3 Locked Operation
--------------------

From the UI after the locking UI, each UI has a position p that counts
modulo 511, and s advances by next(s) on every UI without reference to
the data. The Hadamard index of position p is the state s\ :sub:`p`
= next\ :sup:`p`\ (0x001). A data bit that differs from s[0] after the
step is counted in ``STATUS`` [31:16], and the lock stays locked. Only
a ``LOCK_POLY`` write or a reset leaves the locked state.

6 Records and Fold
==================

6.1 Record Start
----------------

A sample word with its start bit set is a record start. It is accepted
when both of the following hold, and ignored and counted in
``EVENTS`` [15:0] otherwise:

- the lock was locked before this UI (the locking UI itself is not a
  valid start);
- the block is idle: no record is folding or transforming, and the
  last beat of the previous record was transferred at the result port
  in the same cycle as the start word was presented, or earlier.

The UI of an accepted start is the first UI of the record, at position
p\ :sub:`start`. The record covers exactly N x 511 consecutive UIs, so
every position receives N samples in each lane. Start bits on the UIs
of a record in progress are ignored and counted.

6.2 Lane Phases
---------------

Lane j (0 to ``LANES``-1) processes phase (first phase + j) mod 4,
where first phase is ``RECORD`` [9:8]. With fewer than four lanes,
successive records with successive first phases cover the remaining
phases.

6.3 Folded Waveform
-------------------

Each lane forms, for every position p of 0 to 510,

.. code-block:: text

   y[p] = sum of the record's samples of the lane's phase at position p

a signed sum of N samples (at most 18 bits). During the fold each lane
also forms Q, the sum of the squares of all its N x 511 samples.

6.4 Fold Memory Layout
----------------------

The fold memory F of a lane holds y. Word w (0 to 254) holds y[2w] in
bits 31:0 and y[2w+1] in bits 63:32, as signed 32-bit values. Position
510 is held in a register of the lane. Word 255 is not used.

6.5 Fold Schedule
-----------------

The fold processes one UI per cycle. It reads each F word ahead of its
first sample and writes it back after its second, which is one read and
one write per two UIs. Because 511 is odd, the pairing of consecutive
UIs changes at each wrap from position 510 to 0, and the UI at position
510, which is held in the register, absorbs that change. In the first
period of a record every position is written without adding, so no
clearing pass is needed.

The fold advances only on UIs. Gaps (no valid sample word, including
configuration packets) freeze it. After the last UI of a record the
fold pipeline drains to F whatever the gaps, and the transform starts
after the last F write.

6.6 Abandoned Records
---------------------

A ``LOCK_POLY`` write presented before the last UI of a folding record
abandons that record: the fold stops, no beat of the record is sent,
the block becomes idle, and ``EVENTS`` [31:16] counts it. A write
presented after the last UI leaves the record to finish from its
shadow copies.

7 Transform
===========

7.1 Principle
-------------

A transform computes the correlation of y with a PRBS at every lag by
a 512-point Walsh-Hadamard transform. For a PRBS whose LFSR state at
position p is s\ :sub:`p`, the data bit at position p-k is
parity(u\ :sub:`k` & s\ :sub:`p`) for a fixed mask u\ :sub:`k`. Placing
y[p] at index s\ :sub:`p` of a 512-entry vector X (the permuted first
stage) and transforming X,

.. code-block:: text

   W[u] = sum over i of (-1)^popcount(u & i) X[i]

gives r[k] = W[u\ :sub:`k`] = sum over p of (-1)^d(p-k) y[p] (the
permuted readout). S = W[0] is the sum of y. Index 0 of X is never an
index of a position, so it stays zero.

The readout masks follow from the polynomial as

.. code-block:: text

   u[0]   = 0x001
   u[k+1] = ((u[k] << 1) & 0x1FF) ^ (u[k][8] ? (((c << 1) & 0x1FF) | 1) : 0)

so u[k] = 1 << k for k below 9.

7.2 Transforms of a Record
--------------------------

A record runs one main transform and then one aggressor transform for
each aggressor (``RECORD`` [13:12], 0 to 3), all on the same folded
record in F.

- Main transform: X[s\ :sub:`p`] = y[p] with the victim polynomial
  (shadow of ``LOCK_POLY``), s\ :sub:`p` = next\ :sup:`p`\ (0x001). Its
  readout gives all 511 lags in order, followed by a re-read of the 32
  lags around the cursor (section 8.3).
- Aggressor a: X[A\ :sub:`p`] = y'[p] with the aggressor's polynomial,
  where A\ :sub:`0` is the aggressor's programmed state at position 0
  and A\ :sub:`p+1` = next(A\ :sub:`p`) under that polynomial. y' is y
  less the victim fit (section 8.4). Its readout covers only the
  aggressor's window lags, with the masks of the aggressor polynomial.

7.3 Partial-Sum Memory Layout
-----------------------------

The partial-sum memory P of a lane holds X, and later W, as signed
32-bit values. Word w holds index 2w in bits 31:0 and index 2w+1 in
bits 63:32. Every value of a transform fits 32 bits (section 14).

7.4 Schedule
------------

Every lane runs the same addresses in the same cycle. The sequencer
generates one address and command stream and broadcasts it through a
register copy in each lane, next to its macros. Planned cycles with
``res_ready`` high are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Step
     - Memory use
     - Cycles
   * - Permuted first stage
     - F read in order. P written at the word of each position's index. The first value to reach a word writes the whole first-butterfly word, (v, v) for an even index or (v, -v) for an odd one. A later value reads the word, adds (v, +-v) and writes it back. 256 first-arrival bits record which words were hit.
     - 770
   * - Stages 2 to 9, in place
     - For index bit b (1 to 8), which is bit b-1 of the word address, the word pairs (w, w + 2^(b-1)) with that bit clear in w are read and both butterflies written back, the sums to the lower word and the differences to the upper. Two reads and two writes a pair, 128 pairs, 512 cycles a stage.
     - 4,096
   * - Stage turns
     - Drain of the in-place pipeline
     - 72
   * - Permuted readout
     - P read at word u[k] >> 1, half u[k] & 1, one lag a cycle per lane (main transform, 511 lags)
     - 522
   * - Cursor window re-read
     - P re-read at the 32 lags around the cursor
     - 40
   * - Total, main transform
     -
     - 5,500

The first stage of a transform folds the index-0 word into the same
scheme: positions never reach index 0, so word 0 receives only index 1.
An aggressor transform has the same first stage and in-place stages,
and reads out at most 16 lags, so it takes about 4,970 cycles.

7.5 Transform Cycle Count
-------------------------

The cycles of a transform are counted from the first cycle of its
first stage to the cycle in which its last readout value (for the main
transform, the last re-read value) leaves the lane scalers, frozen
cycles included. The largest count of a record is written to
``CYCLES`` [15:0] when the record completes. With ``res_ready`` high
and no read-backs it must not exceed 5,800.

8 Taps, Cursor and Energies
===========================

8.1 Taps
--------

With data bit 1 taken as +1 and 0 as -1, the least-squares pulse
response at lag k of a lane is h[k] = (S - r[k]) / (512 N). The block
reports it as a signed 20-bit value with 10 fraction bits:

.. code-block:: text

   H[k] = sat20(round_half_even(2 (S - r[k]) / N))

where sat20 limits to -524,288 to 524,287. The division by N must be
exact, so the lane scalers use a reciprocal multiply with a remainder
correction. The model checks this formula against a direct 511 x 511
least-squares solve.

The square of a tap is kept to 10 fraction bits by truncation:
sq(H) = floor(H\ :sup:`2` / 1024).

8.2 Cursor
----------

The cursor is the tap of the main transform with the largest \|H\|
over all lanes and lags. Ties go to the lowest lag, then to the lowest
lane. Its lag is c and its lane is the cursor lane.

8.3 ISI Energy
--------------

After the main readout, every lane re-reads the 32 lags (c - 15 + i)
mod 511, i = 0 to 31. The ISI window holds the lags (c - pre + i) mod
511 for i = 0 to pre + post, with pre = ``ISI_WINDOW`` [3:0] and post =
``ISI_WINDOW`` [12:8]. The ISI energy is

.. code-block:: text

   E_isi = sum over k = 0..510 of sq(H_c[k])  -  sum over k in the ISI window of sq(H_c[k])

where H\ :sub:`c` are the taps of the cursor lane.

8.4 Victim Fit
--------------

The victim span holds the lags k\ :sub:`j` = (c - vpre + j) mod 511
for j = 0 to L-1, with vpre = ``VICTIM_SPAN`` [3:0] and L =
``VICTIM_SPAN`` [12:8] (0 to 16). From the re-read, each lane keeps

.. code-block:: text

   v[j] = round_half_even((S - r[k_j]) / 512)

a signed value of at most 18 bits. During the first stage of every
aggressor transform, each lane reads y[p] and uses

.. code-block:: text

   y'[p] = y[p] - sum over j = 0..L-1 of v[j] (2 d(p - k_j) - 1)

where d(q) is the victim data bit at position q mod 511, s\ :sub:`q`
[0]. This removes the victim's own cursor and its significant ISI
before the aggressor correlation. The span is programmed apart from
the ISI window, so postcursor ISI that lies outside the ISI window can
still be removed. With L = 0, y' = y.

8.5 Crosstalk Energy
--------------------

Aggressor a has a window of lags (start + i) mod 511, i = 0 to len-1,
from ``AGGa_WIN``. With H\ :sub:`a` the taps of its transform
(section 8.1 with S\ :sub:`a` and r\ :sub:`a`),

.. code-block:: text

   E_xt = sum over aggressors, lanes and window lags of sq(H_a[k])

E\ :sub:`xt` is zero with no aggressor.

8.6 Residual Energy
-------------------

With Q the sum of squared samples and Y the sum of y[p]\ :sup:`2` over
all positions, both over every lane of the record,

.. code-block:: text

   E_res = 1024 Q - round_half_even(1024 Y / N)

which is the energy of the raw samples about their folded mean, with
10 fraction bits. It is exactly zero for N = 1.

8.7 Formats
-----------

Every energy is an unsigned 48-bit value with 10 fraction bits
(LSB\ :sup:`2` x 1024). Every accumulator saturates at
2\ :sup:`48` - 1, and E\ :sub:`isi` is computed from the saturated sums
and limited at zero.

9 Result Stream
===============

9.1 Beats
---------

Each beat carries its kind in bits 95:92. Bits not listed are zero.

====  ==========  ==========================================================
Kind  Name        Fields
====  ==========  ==========================================================
1     Tap         [91:90] first phase, [88:80] lag k, [20j+19:20j] H of lane j
2     Cursor      [91:90] first phase, [88:80] c, [21:20] cursor lane, [19:0] H
3     ISI         [47:0] E_isi
4     Crosstalk   [47:0] E_xt
5     Residual    [47:0] E_res
8     Read-back   [39:32] address, [31:0] register value
====  ==========  ==========================================================

Lanes at or above ``LANES`` give zero in tap beats.

9.2 Order
---------

A record sends 511 tap beats in lag order 0 to 510, then the cursor,
ISI, crosstalk and residual beats. Read-back beats can fall between any
two beats. ``res_data`` is undefined while ``res_valid`` is low.

9.3 Read-Backs
--------------

A read packet captures the register value after every earlier packet
and enters a four-entry read-back queue. A waiting read-back takes the
next output cycle, and the transform and result path freeze for that
cycle, so each read costs one cycle of transform margin. A read that
finds the queue full is dropped and counted in ``DROPS``. With
``res_ready`` high the queue drains one entry a cycle, so reads are
dropped only after ``res_ready`` has been low.

10 Stall, Freeze and Reset
==========================

10.1 Freezes
------------

``acq_valid`` and the word type are registered at the west port. A
cycle without a UI freezes the fold in the next cycle (gap freeze).

The stall of the result path is registered at the east port as
``res_valid`` high and ``res_ready`` low. In the next cycle it freezes
the transform and result path (ready freeze), together with a
read-back slot. A valid/ready sink that waits for ``res_valid`` before
raising ``res_ready`` therefore cannot deadlock the block: with no
beat waiting, nothing is frozen.

Each register group takes exactly one of the two freezes. The fold
datapath, F's enables during the fold and the squared-sample sums take
the gap freeze. Every other lane register, the sequencer's transform
address generators, every macro enable during a transform and the
result path take the ready freeze. The pass-through never stalls. The
lanes and the result unit take the freeze through clock-gate enables,
and the macros on their chip enable.

The east output registers load when ``res_ready`` is high or
``res_valid`` is low. One skid register ahead of them takes the beat
that is in flight while the freeze arrives. It is written only when
empty.

10.2 SRAM Read Buffer
---------------------

A freeze always leaves one macro read in flight, and
``fakeram_256x64`` drives unknown read data after a cycle without chip
enable. The SRAM wrapper therefore has a two-entry read buffer: the
read-data register feeds the lane and holds while the lane is frozen,
and a skid register, loaded independent of the freeze, catches a read
that completes in a frozen cycle. The two are released in order. Read
latency is two cycles from the wrapper's address register.

10.3 Reset
----------

``rst_n`` passes a two-stage synchronizer, and the synchronized reset
reaches each unit through one register stage. Control registers
(valids, counters, state machines, configuration) have a synchronous
reset. Data registers have none. Reset forces every clock-gate enable
on, so it reaches every frozen register. The ready freeze register
resets to not frozen. The stage-2 UI register resets to no UI, because
a UI of unknown samples would otherwise enter the fold in the first
cycle after reset. The clock must run during reset, and ``rst_n`` must be low for
at least two cycles.

Let edge E be the first rising edge of ``clk`` that samples ``rst_n``
high. Words sampled at edge E + 3 and later are accepted. Let edge F be
the first edge that samples ``rst_n`` low. From edge F + 3 the block is
in reset: words sampled at edge F + 3 and later are dropped, words
still in the pass-through and every record and read-back are lost, and
``pt_valid`` and ``res_valid`` are low from the cycle after edge F + 3
until the block leaves reset. The register file returns to its reset
values and the lock restarts.

11 Clocking and Modes
=====================

``clk`` is the only clock: 888.8 ps in ``func`` with 27 ps setup and
8 ps hold uncertainty, 10 ns in ``shift``. ``scan_en`` is low in
``func`` and high in ``shift``. Port registers (the west input
registers, the first pass-through stage, the east output registers and
the ready stall register) are on ungated clock branches. Every clock
gate is an ``ICGx*_ASAP7_75t_L`` cell behind the ``clock_gate``
wrapper, with its test enable from ``scan_en``.

Port budgets, counted from the mean clock arrival at the registers,
are given below.

==================================  =========  ======  ======
Ports                               Direction  Min     Max
==================================  =========  ======  ======
``acq_valid``, ``acq_data``         input      0 ps    355 ps
``res_ready``                       input      0 ps    485 ps
``pt_valid``, ``pt_data``           output     0 ps    445 ps
``res_valid``, ``res_data``         output     0 ps    400 ps
``scan_in``, ``scan_out``           shift      0 ns    3 ns
==================================  =========  ======  ======

Pass-through latency is five cycles port to port: a word presented in
cycle t appears on ``pt_*`` in cycle t + 5.

12 Units
========

The block is built from the units below, one module per file. SRAMs,
clock gates and the synchronizer are used only through their wrappers.
The cell counts are those of the first synthesis of the full RTL at
``LANES`` = 4 (Yosys, ASAP7 LVT, before scan and placement), against
the planned counts.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Unit
     - Count
     - Planned
     - Synthesized
     - Function
   * - ``acquisition_port``
     - 1
     - 400
     - 176
     - Port registers, type decode, gap flag, packet split
   * - ``pass_through``
     - 1
     - 300
     - 456
     - Five-register pipeline from ``acq_*`` to ``pt_*``
   * - ``config_registers``
     - 1
     - 1,500
     - 2,950
     - Register file, shadow copies, reciprocal of N, read-back queue, event counters
   * - ``pattern_lock``
     - 1
     - 600
     - 315
     - LFSR seeding, confirmation, alignment, position
   * - ``transform_sequencer``
     - 1
     - 2,000
     - 4,098
     - Record and stage control, fold and permuted address generators, first-arrival map, victim bit window, broadcast registers
   * - ``phase_lane``
     - ``LANES``
     - 8,500
     - 14,100
     - Fold datapath, squared-sample sum, butterfly datapath, victim fit, tap scaler and squarer, two SRAM wrappers
   * - ``result_unit``
     - 1
     - 3,000
     - 8,071
     - Cursor search, energy accumulators, residual division, read-back merge, skid and output registers
   * - ``sram_256x64``
     - 2 per lane
     - 300
     - 500
     - Wrapper of ``fakeram_256x64`` with the read buffer (counted in the lane)
   * - ``clock_gate``
     - 53
     - 60
     - 53
     - Wrapper of the ICG cell (counted in its unit)
   * - ``reset_synchronizer``
     - 1
     - 10
     - 3
     - Two-stage synchronizer of ``rst_n``
   * - ``prefix_adder``
     - many
     -
     -
     - Parallel-prefix adder for the wide adders (counted in its unit)

A lane came out at 14,100 cells, of which about 3,700 are the scaler's
multiplier, 1,800 the victim-fit tree, 1,450 the squarer and 1,000 the
two SRAM wrappers. The shared units came to 16,000. With four lanes the
block would hold 72,400 cells before placement, against the planned
48,000, so ``LANES`` is set to 2 (about 46,000 cells before placement,
four macros). Two records, with first phases 0 and 2, then cover the
four phases, which halves the record rate per phase. Section 14 gives
the resulting sizes.

The wide adders of the butterflies and accumulators are parallel-prefix
(Kogge-Stone or Sklansky) structures, after Horowitz, "Adders"
(Stanford EE371, lecture 4, prefix adders) and Wawrzynek, "Adders"
(Berkeley EECS151, lecture 20, carry-lookahead and prefix adders).

13 Floorplan
============

13.1 Outline and Macros
-----------------------

The outline is a rectangle of 1.25 : 1, west-east to north-south,
sized for 54% utilization of cells and macros over the core after the
first synthesis at ``LANES`` = 2. The four macros sit in two rows,
flush with the north and south core edges, one lane per row. Each lane
is a facing pair: F mirrored with its pins on its east side, the
lane's logic in an 18 um channel, and P with its pins on its west
side. The north row is flipped vertically, so that every macro's
address and control pins face the middle band. The middle band lies
between the two rows, the west strip west of the F memories and the
east strip east of the P memories.

The standard cells are placed freely, drawn by the pins on the west
and east edges and by the macros' pins. Each lane stays in the half of
its macro row and spreads east of it, lane 0 into the south of the
east strip and lane 1 into the middle band. The acquisition port and
the sequencer settle in the west of the middle band, by the input pins
and the F memories' address pins, and the configuration registers
beside them. The pass-through pipeline runs across the middle band to
its east pins, and the result unit fills the east strip by the result
pins. The cell centroids of one placement (run place-07) are listed
below, with the band in which the floorplan check holds each.

=============  ==============  ==============================================
Unit           Centroid (um)   Band held by the floorplan check
=============  ==============  ==============================================
Lane 0         84.8, 33.2      South half, with its macro row
Lane 1         68.6, 83.8      North half, with its macro row
Acquisition    33.7, 62.2      Middle band, west half
Sequencer      24.7, 61.7      Middle band, west of the east strip
Configuration  53.4, 69.0      Middle band, west of the east strip
Pass-through   108.1, 59.7     Middle band
Result         128.3, 77.5     East strip
=============  ==============  ==============================================

Fences for the units in their bands were tried (run place-08). At the
same overflow of global placement the fenced placement had 14% more
wire than the free one (141.0 against 123.4 mm), and detailed placement
could not legalize it, so the placement stays free.

Each macro has a 0.54 um halo, and a 2.16 um strip along its pin edge
is held at 30% placement density, which leaves room for about five
hold buffers on each macro input.

13.2 Pins
---------

Pins are on M4 and M6. Acquisition, clock, reset and scan are on the
west edge and pass-through and results on the east edge, in bus order.
No signal pin is on the north or south edge.

Each signal pin has a routing keep-out in front of it, from the die
edge to a depth of 0.5 um, which the block's own wiring never enters.
On the pin's layer it covers the track on either side of the pin, and
on the layers below and above it covers the pin and one track on either
side. A top reaches a pin on its own layer from outside, or by a via
onto it from the layer below or above. The via lands within the pin's
0.084 um and needs its landing metal and the 0.04 um end-of-line
spacing beyond it, about 0.2 um on the 0.064 um pitch of M6 and M7. The
depth of 0.5 um leaves the top's router more than twice that, and lies
within the 2.70 um margin between the die edge and the core, so it
costs no placement site. The pin's own track is left open, so that
the block's net leaves the pin straight on the pin's layer and turns
only beyond the keep-out. This holds for the ``clk`` net too, whose
trunk therefore starts 0.5 um inside the edge.

13.3 Power Grid
---------------

The grid is listed below. M6 and M8 both run horizontally, so the
vertical M7 straps join the M8/M9 mesh to the core grid (DR-8). The
block's ``VDD`` and ``VSS`` pins are on M9.

==========  ==========  ===========  ===============================
Layer       Width       Pair pitch   Use
==========  ==========  ===========  ===============================
M1, M2      0.018 um    0.54 um      Follow-pin rails
M5          0.12 um     5.4 um       Core straps, 2.7 um over macros
M6          0.288 um    5.4 um       Core straps
M7          0.544 um    12.8 um      Vertical straps, a tenth of M7
M8, M9      1.6 um      12.8 um      Mesh and block pins
==========  ==========  ===========  ===============================

The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 a pitch of 0.114 um, which the kit's spacing rules
need. The macros' M4 supply pins are strapped from M5.

13.4 Scan Chains
----------------

The 6,788 scan flops form eight chains, from ``scan_in[i]`` to
``scan_out[i]`` on the west edge. They are stitched after the clock
tree is built. The flops are split into eight horizontal bands of equal
count, one for each chain, and each band is split into four stripes
that the chain runs through east and west in turn, so that it starts
and ends near the west edge. Each step of a chain takes the nearest of
the next 48 flops in that order, where a flop on another clock leaf
counts as 10 um further away, so that most links join flops of one
leaf and need no hold buffer. The chains hold 848 or 849 flops. The
SDFH flop has only an inverted output, so the data inverts at every
flop of a chain. The reset synchronizer's second stage follows its
first stage in a chain, so no chain ends on the first stage.

13.5 Clock Tree
---------------

The ``clk`` pin is assumed to be driven by a BUFx8_ASAP7_75t_L, a leaf
of the top's clock tree (section 4 of the integration notes states the
assumption). Before the tree is built, every clock gate with more than
160 sinks is split by place. Its sinks are grouped by k-means on their
positions, and each group gets a copy of the gate, with the same clock,
enable and scan-enable nets, in the free site nearest the group's
centroid. The lane transform gates (848 sinks) become six gates, the
sequencer's transform gate (774) five, the result energy gate (599)
four, and six more gates two each, so the block has 51 clock gates
instead of 29. Of the gated subtrees, 46 are then two buffer levels
deep and 5 three (run route-05), and the gates are clocked closer to
the registers, which gives the enable paths into the gates that much
more time.

The tree is built for the registers and clock gates alone. The macros'
clock pins are taken off before the tree is built. Each macro then gets
a leaf buffer of its own, of the leaf drivers' size, driven by the net
that drives the nearest ungated register leaf, so that the macros and
the lane registers see the same insertion delay. A macro hung on a
register leaf itself slowed that leaf by 30 ps at SS.

Clock wires are estimated with the M5 resistance, and the trunk nets
above the leaves take a non-default rule of double spacing on M5 and
M6. M5 takes only wires of its drawn widths, so the rule keeps the
width. Hold repair after the tree, at global route and in the ECO may
use the kit's hold buffers HB1xp67 to HB4xp67, which the placement
dont_use list otherwise excludes with every other ``*xp*`` cell.

13.6 Spare Cells
----------------

The block carries spare gates and flops for metal-only changes after
tape-out, about 1% of its cells. They are added after global
placement, in empty sites, so that no placed cell moves. Each cluster
holds 22 cells and one tie-low cell that drives every spare input. A
unit gets one cluster for every 1,800 of its cells, at the centroids of
a k-means split of its cell positions, which gives eight clusters in
each lane, four in the result unit and two in the sequencer: 22
clusters, 484 cells and 22 tie cells.

The mix follows the logic that a change would patch. In the lanes this
is the datapath of the transforms and adders (sum bits, carries and
operand selects), and in the sequencer and result unit it is control
(state decodes, counters and enables). The kit has no two-input
multiplexer, so a select is an AO22 with an inverter.

=========  ========  =======  ==============================================
Cell       Datapath  Control  Use
=========  ========  =======  ==============================================
XOR2x1     2         0        Sum bit, compare
XNOR2x1    2         1        Sum bit, equality
MAJx2      1         0        Carry
NAND2x1    3         4        Decode, general logic
NOR2x1     3         2        Decode, general logic
INVx1      2         3        Polarity, select
AOI21x1    1         1        Carry, enable term
OAI21x1    1         1        Carry, clear term
AO22x1     1         2        Two-input select
AOI22x1    0         1        Inverted select
OAI22x1    1         1        Inverted select
BUFx2      2         2        Repeater, hold delay
SDFHx1     3         4        Pipeline stage, state bit
=========  ========  =======  ==============================================

The spare gates and tie cells carry dont_touch, so that no repair
resizes or removes them. The spare flops are left free, because the
tree builder stops on a dont_touch flop on a clock net. Their clock
pins are on the root clock net, so that the tree takes them as sinks
and timing sees them clocked, and their data, scan-in and scan-enable
pins are tied low. They join no scan chain. Every spare is FIRM once
placed, so that no later legalization moves it, and the list of spares
with their positions, which the flow writes to the spare report of the
placement stage, holds in the final layout.

14 Sizes and Margins
====================

The main ranges follow from 10-bit samples and N up to 256.

- y[p]: at most 256 x 512 = 2\ :sup:`17` in magnitude, 18 bits signed.
- v[j]: \|S - r\| is at most 2 x 256 x 2\ :sup:`17` = 2\ :sup:`26`, so
  \|v\| is at most 2\ :sup:`17`, 18 bits signed.
- y'[p]: at most 2\ :sup:`17` + 16 x 2\ :sup:`17` = 17 x
  2\ :sup:`17`.
- Transform values: at most 511 x 17 x 2\ :sup:`17`, below
  2\ :sup:`31`, so 32-bit words hold every stage.
- Q per lane: at most 511 x 256 x 2\ :sup:`18` < 2\ :sup:`36`; 1024 Q
  over four lanes stays below 2\ :sup:`48`.
- sq(H): at most 2\ :sup:`28`; 511 of them stay below 2\ :sup:`37`.
- Cycles: 770 + 4,096 + 72 + 522 + 40 = 5,500 for the main transform,
  5.2% below the 5,800 limit. The RTL measures 5,457 (workload run).
- Core: (6,298 um\ :sup:`2` of cells with scan flops + 2,809
  um\ :sup:`2` of macros) / 0.54 = 16,865 um\ :sup:`2`, laid out as
  430 rows of 2,688 sites, 145.152 x 116.100 um. With margins of 2.70
  um west and east and 2.16 um north and south for the grid, the die is
  150.552 x 120.420 um, a ratio of 1.2502 (run place-04).
- Macro rows: 2 x 42 um of the 116.1 um core height, which leaves a
  middle band of about 32 um.
- Hold: every internal endpoint and every input port, at the budgets'
  minimum input delay of 0 ps, closes hold to +6 ps at sign-off at SS,
  TT and FF, because a top's flat timing reads hold inside a block 4 to
  6 ps worse than the block alone. The repair after the tree and at
  global route works to 8 ps. The ECO works to 9 ps in each of its two
  rounds, since routing its own repairs again took up to 1.7 ps at FF
  (runs hold-01 and route-06).
- Setup: the ECO repairs setup to 10 ps at SS, which keeps the result
  unit's residual paths, with up to 59 ps of clock skew against them,
  above +6.8 ps (run eco-04).
- Cells: 43,964 and the 4 macros at synthesis, and 47,116 after the
  clock tree, hold repair, the spare cells and the ECO (plus 2,732
  taps), against the planned 48,000 (run route-07). The block holds 6,788 flops, all with
  scan twins, 72 spare flops, and 29 clock gates in the RTL (12 a lane,
  2 in the sequencer, 3 in the result unit), split into 51 in the
  layout.

15 RTL Freeze
=============

The RTL is frozen at commit a822eea, whose ``rtl/`` tree the whole
sign-off runs were built from. The outline at freeze is the die of
150.552 x 120.420 um (18,129.5 um\ :sup:`2`), with the core of 145.152
x 116.100 um, and is held to it from then on. A later change of the RTL
needs a reason from a report, a review or a failing test, and is listed
in the review table with that reason.

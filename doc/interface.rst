.. ----------------------------------------------------------------------
.. interface.rst
.. Port and register behaviour of Cumbia-PRE
.. ----------------------------------------------------------------------

==========================
Cumbia-PRE Interface
==========================

1 Ports
=======

Every port is synchronous to the rising edge of ``clk`` and has a
register at the block edge. The formats of the acquisition word and
the result beat are given in the specification, sections 3 and 9. The
electrical assumptions for the port budgets are listed below.

==================================  ============================  =================================
Ports                               Timing (from the mean clock)  Electrical assumption
==================================  ============================  =================================
``acq_valid``, ``acq_data``         valid 355 ps after the edge   driven by ``BUFx2_ASAP7_75t_L``
``res_ready``                       valid 485 ps after the edge   driven by ``BUFx2_ASAP7_75t_L``
``pt_valid``, ``pt_data``           valid 445 ps before the edge  4 fF load
``res_valid``, ``res_data``         valid 400 ps before the edge  4 fF load
``scan_in``, ``scan_out``           30% of the shift period       ``shift`` mode only
``rst_n``                           asynchronous                  two-stage synchronizer
==================================  ============================  =================================

The plan named the RVT buffer ``BUFx2_ASAP7_75t_R`` as the input
driver. The block uses only LVT and SLVT cells, so the budgets are
timed with the LVT buffer of the same size. Its drive differs by a few
picoseconds, and the neighbouring block's own drive is its owner's to
state.

1.1 Acquisition Input
---------------------

``acq_valid`` qualifies ``acq_data`` in every cycle, with no
backpressure. A word with ``acq_valid`` low is ignored entirely and
still counts as a cycle of the pass-through. A sample word is a UI. A
configuration packet is not a UI and does not advance the PRBS
position.

1.2 Pass-Through Output
-----------------------

A word presented in cycle t appears unchanged on ``pt_data`` with
``pt_valid`` high in cycle t + 5, whatever the type of the word and
whatever the state of the rest of the block. ``pt_valid`` is low in
every other cycle. ``pt_data`` is undefined while ``pt_valid`` is low.

1.3 Result Output
-----------------

A beat is transferred in a cycle in which ``res_valid`` and
``res_ready`` are both high. ``res_data`` holds while ``res_valid`` is
high and ``res_ready`` low. ``res_valid`` does not depend on
``res_ready`` in the same cycle, and a sink may wait for ``res_valid``
before it raises ``res_ready``. ``res_ready`` high with ``res_valid``
low has no effect.

2 Register Access
=================

Registers are written and read by configuration packets on the
acquisition input. The map and the fields are in the specification,
section 4. The access rules are as follows.

- A write takes effect before any later packet is decoded, so a read
  right after a write returns the new value.
- A read captures the register value after every earlier packet and
  returns it in a read-back beat (kind 8) that carries the address.
  Read-backs leave in the order of their packets.
- A write to ``LOCK_POLY`` restarts the lock, even when the value is
  unchanged.
- A write to ``EVENTS`` or ``DROPS`` clears that register. When a
  clearing write and a counted event fall in the same cycle, the clear
  wins and the event is not counted.
- Writes to ``ID``, ``STATUS``, ``CYCLES`` and unmapped addresses have
  no effect. Reads of unmapped addresses return zero.

3 Requests That Meet
====================

The cases below are those in which two requests meet on one register,
memory, queue or port. Each row gives what is seen at the ports.

3.1 Configuration and Records
-----------------------------

==============================================  =============================================================
Case                                            Outcome
==============================================  =============================================================
Write to a record field while a record runs     The record keeps its shadow copy. The write applies to the
                                                next accepted record, and a read returns the new value.
``LOCK_POLY`` write before the last UI of a     The record is abandoned: no beat of it is sent, ``EVENTS``
folding record                                  [31:16] counts it and the block becomes idle. The lock
                                                restarts.
``LOCK_POLY`` write after the last UI of a      The record completes with its full set of beats, using its
record                                          shadow polynomial. The lock restarts at once.
``LOCK_POLY`` write while idle                  The lock restarts. Start bits are ignored and counted until
                                                the lock is locked again.
Record start before lock, or on the locking     Ignored, counted in ``EVENTS`` [15:0].
UI
Record start while a record folds,              Ignored, counted. Every start bit inside a record counts.
transforms or has beats left to send
Record start presented in the same cycle as     Accepted, as is any later start while idle.
the last beat of the previous record is
transferred
Start bit in a configuration packet             Bit 41 of a packet is reserved: no record start, no count.
Read of ``STATUS`` or ``CYCLES`` while a        The read returns the value before or after the change; the
record starts or completes                      order is free.
Clearing write to ``EVENTS`` or ``DROPS`` and   The clear wins; the event is lost.
an event in the same cycle
==============================================  =============================================================

3.2 Result Port
---------------

==============================================  =============================================================
Case                                            Outcome
==============================================  =============================================================
Read-back while tap beats are being sent        The read-back takes the next output cycle and the transform
                                                freezes for one cycle. Beats of the record keep their order.
Several read-backs in a row                     They leave in packet order, one per output cycle.
Read with the read-back queue full              Dropped and counted in ``DROPS``. The queue holds four reads,
                                                and reads already past the queue are not counted in it.
``res_ready`` low                               The block freezes its transform and result path from the
                                                next cycle when a beat is waiting. No beat is lost or
                                                repeated, and at most one beat is held in the skid register.
Sink waits for ``res_valid`` before raising     No deadlock: the result path runs while no beat waits.
``res_ready``
``res_ready`` low during a fold                 The fold continues; only the transform and result path
                                                freeze.
Gap during a fold                               The fold freezes; the transform and result path of an
                                                earlier step are not affected.
Gap after the last UI of a record               The fold drains and the record completes.
==============================================  =============================================================

3.3 Reset
---------

``rst_n`` resets the whole block, which has one clock domain. The
cycle counts are those of the specification, section 10.3, and the
outcome at the ports is as follows.

==============================================  =============================================================
Case                                            Outcome
==============================================  =============================================================
Reset during a fold, a transform or a readout   The record is lost. No beat of it leaves after the reset,
                                                whatever ``res_ready`` and ``acq_valid`` do during the reset.
Reset with words in the pass-through            Words sampled before edge F + 3 that have not left by then
                                                are lost. ``pt_valid`` stays low until words sampled at edge
                                                E + 3 and later come out five cycles after them.
Reset with read-backs queued                    The read-backs are lost.
First word sampled at edge E + 3                Accepted: a sample word is a UI of the new lock, and a
                                                configuration packet is decoded and applied.
==============================================  =============================================================

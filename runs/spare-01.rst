Run spare-01: the STATUS write clear from spare cells
=====================================================

Release 1.2 clears the bit-error count on a write to ``STATUS``. The
patch was found in release 1.1's synthesized netlist and tried on
route-07's final database before the ECO stage was written as a make
target.

Cone
----

The count's sixteen flops (``u_lock.lock_errors[*]_reg``) have 171
gates in their fan-in, 68 of which feed nothing else. The ``LOCK_POLY``
write (net ``lock_poly_write``, from ``_65243_``) enters that cone only
through three terms of the pattern lock's clear, each shared with the
lock's state machine.

=========  ======================  =====================================  ============
Driver     Function                Loads inside the count's own cone      Loads moved
=========  ======================  =====================================  ============
_68268_/Y  not reset, no write     15, some behind repair buffers         15
_68249_/Y  no ``LOCK_POLY`` write  ``_68416_/C``                          1
_68251_/Y  reset or write          ``_68394_/C _68397_/A _68400_/C``      3
=========  ======================  =====================================  ============

Replacing the write by "``LOCK_POLY`` or ``STATUS`` write" in those 19
pins alone gives the new next-state function, since nothing else of
the count depends on the write. Synthesis of the patched RTL builds the
same structure: a NOR of the write strobe and the address decode gives
``status_write``, and a NOR with the old clear drives the count's
logic.

The decode reuses four nets of the configuration registers: the
inverted write strobe (``_65235_/Y``), address [7:4] not zero
(``_65240_/Y``) and address bits 0 to 3 (``_65184_`` to ``_65187_``).
Six gates are still needed: three NOR2, one NAND2, one AOI21 and one
INV. The configuration registers and the pattern lock have no spare
cluster. The nearest clusters to the count flops at (44.4, 80.1) um are
``lane1_1`` (17.5 um), ``lane0_2`` (25.3 um) and ``sequencer_1`` (26.4
um). The datapath mix of ``lane1_1`` holds all six gates, so the patch
uses that cluster alone (``eco/status_clear.eco``).

Trial
-----

``eco/spare_eco.tcl`` on route-07's 6_final.odb at 8 threads:

::

    spare_eco.tcl: 6 spares used, 19 loads moved
    spare_eco.tcl: 16 nets with changed pins, 10 wires cleared
    [INFO DRT-0199]   Number of violations = 0.

The router found an access point on every pin, so no neighbour net
was cleared. The 16 nets with changed pins carry 228.1 um more wire,
and the block's other nets are unchanged in length. The stage took
494 s, and a second run gave a byte-identical DEF.

Timing was read in an own session for each corner, on an extraction of
the trial, with the functional SDC and 5% derates (not the sign-off).

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
Worst setup through the patch          +139.2 ps   +469.0 ps
Worst hold through the patch           +157.7 ps   +78.0 ps
Worst setup of the block               +12.3 ps
Worst hold of the block                +23.8 ps
Slew at the AOI21 output (17 loads)    183 ps
=====================================  ==========  ==========

The worst setup path through the patch runs from
``u_acquisition.cfg_address[5]_reg`` to ``u_lock.lock_errors[13]_reg``,
with 330 ps to spare in route-07 before the change. The patch needs no
repair, so the stage has none.

The sign-off of this layout in the ECO's configuration (a run on the
working tree, before records) passed every check but the record, which
had no row yet: frozen 6 of 6 with 16 nets rerouted and no cell added,
removed, resized or moved, equivalence with the patched synthesis and
the rtl check on every register, the bench on RTL and both netlists,
setup +12.3 ps at SS and hold +8.9 ps at FF.

Not checked here: the physical and timing views of the result, which
the release run writes and checks.

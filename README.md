# Cumbia-PRE

Cumbia-PRE is the pulse-response extraction engine of a serial-data
analyzer's acquisition ASIC, a flat ASAP7 hard macro at 1.125 GHz
(888.8 ps) at SS. It locks to the PRBS9 pattern of one channel's
acquisition stream, folds the samples of its phase lanes over 1 to 256
pattern periods into `fakeram_256x64` memories, runs a fast m-sequence
transform in each lane and sends the least-squares pulse response, the
main cursor and the ISI, crosstalk and residual energies on a 96-bit
valid/ready stream. The acquisition stream also leaves unchanged, five
cycles later, for the trace memory. The specification is
`doc/specification.rst`, and each product's patched copy holds its own.

## Release 2.0

Release 2.0 holds two products. `make release` builds both from RTL
and runs their sign-offs side by side; it has not yet run end to end
on this release's commits. The block is signed off. The four-lane
derivative is not: one of its own checks, the floorplan check, fails,
and the miss stands in `signoff/pending` (see "The four-lane
derivative").

| Product | Cell | Lanes, macros | Die | Layout | Sign-off |
|---|---|---|---|---|---|
| The block, release 1.3 | `cumbia_pre` | 2, four `fakeram_256x64` | 150.552 x 120.420 um | run route-13, the block's flow on release 1.3's RTL | **SIGNOFF PASS** (signoff-38, release run signoff-39) |
| The four-lane derivative | `cumbia_pre_4lane` | 4, eight `fakeram_256x64` | 200.502 x 160.380 um | run four-route-09, after its closure stage | **Not signed off**: its floorplan check fails; SIGNOFF PASS from the command (signoff-40, release run signoff-41) |

| `cumbia_pre`, release 1.3 | `cumbia_pre_4lane` |
|---|---|
| ![Release 1.3 layout of run route-13 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots](doc/layout.png) | ![Four-lane layout of run four-route-09 by unit: lanes 0 to 3 blue, cyan, purple and brown, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots](doc/layout_4lane.png) |

The figures of this README come from two runs of release 1.3's RTL in
clones with empty build folders, side by side: route-13, the block's
flow, and four-route-09, the derivative's, both started at commit
ba70dba. Their clones were then pulled, between stages, to commits
that change no input of a stage already run (the bench's run list went
back to twelve runs, which reran synthesis to the same netlist byte for
byte), and the stages after closure, the clock leaf stage included,
ran at commit 91985a7 or later. The block's recorded sign-off
(signoff-38) and release run (signoff-39) passed, and so did its
views, own checks, views checks and own faults. The derivative's
recorded sign-off (signoff-40) and release run (signoff-41) passed, and
so did its views checks, own faults and own checks but the floorplan
check, which fails one rule (see "The four-lane derivative"), so the
derivative is not signed off. `make release` has not run end to end on
these commits (see "Open items and weaknesses").

### What `make signoff` builds and checks

- The block, release 1.3 (`make block-signoff`): the patched copy of
  its RTL, the block's flow from synthesis to GDS under `build/block`,
  the whole `signoff run signoff/cumbia_pre_block.toml`, its views, own
  checks, views checks and the comparison of its abstract with release
  1.2's.
- The four-lane derivative (`make four-signoff`): the patched copy of
  its RTL, its flow from synthesis to GDS with the closure stage, the
  whole `signoff run signoff/cumbia_pre_4lane.toml`, its views, own
  checks and views checks. The floorplan check is the first of its own
  checks, and while it fails the chain stops there, before the other
  own checks and the views checks; `make -k four-signoff` runs them.
  In `make release` the derivative's chain then ends before its release
  run and own faults, and `make -k release` lets the block's chain run
  to its end.

`make release` runs the two chains side by side, the derivative's flow
at 8 threads and the block's at 4: each product's sign-off with
`--record`, then its `--release` run against that record, then its own
faults. The frozen design (release 1.1) and release 1.2's metal-only
ECO keep their targets, outside `make signoff`, `make release` and CI
(see "Release 1.2's ECO and the frozen design").

### Closed in release 2.0

- A `LOCK_POLY` write that abandons a folding record now takes effect
  in its own decode cycle: a read of `EVENTS` or `STATUS` or a clear
  of `EVENTS` in the next packet sees the abandon (DR-36). Release 1.2
  showed it at `STATUS` one cycle and at `EVENTS` two cycles late. The
  mend is release 1.3 of the block, and the derivative carries it.
- The specification defines `STATUS` busy and folding exactly, and the
  interface document states the order of an `EVENTS` read or clear
  against an ignored start and which read is the first that a full
  read-back queue drops with `res_ready` low.
- The derivative's sign-off run passes in both modes at SS, TT and FF
  with the block's bars, hold at least +6 ps included (signoff-40).
  The derivative is still not signed off, since its floorplan check
  fails (see "Open").
- Its spare clusters cover the configuration registers and the pattern
  lock (two and one), the item that release 1.2 left open.
- Synthesis repeats between runs and checkouts: it runs under
  `setarch -R`, which removed the netlists' run-to-run variation in
  buffer order (run release-20).

### Open

See "Open items and weaknesses" below. In short: the derivative is not
signed off, because its own floorplan check fails on its sequencer's
centroid (the one row of `signoff/pending`); `make release` has not
run end to end on this release's commits; the derivative's first ECO
round stops on pins without access point until a later try; its
configuration registers settle in the middle band rather than the west
strip; its ECO needs a third round and a pin-tab route to close, and
its 15 ps hold margin doubles the hold buffers; the completed-record
count is checked only to 64 at four lanes; the block's clock tree
leaves leaf buffers far from their registers, one of which the clock
leaf stage moved; a rebuild differs from placement on (mirroring
ties).

## The block: release 1.3

Release 1.3 is release 1.2 with one functional change: a `LOCK_POLY`
write that abandons a folding record does so in the write's own decode
cycle, so the abandon count in `EVENTS` [31:16] and `STATUS` [3:2]
change before the next packet is decoded (specification, section 6.6,
and revision history). Release 1.2's change stays: a write to `STATUS`
clears the bit-error count, `STATUS` [31:16], and nothing else.

Release 1.3 is laid out again from its RTL by the block's flow, on the
block's outline, pins and floorplan, rather than patched into
route-07's layout with spare cells; a metal-only change was not tried.
Its abstract has route-07's outline, supply pins and signal pin shapes
on the outline, so a top keeps its pin plan (`make block-compare`);
each pin's own wire to its first via is the new layout's.

The RTL, model, bench, cases and documents are the frozen tree with
release 1.2's patches in `eco/` and release 1.3's in `block/patches/`,
which make applies to a copy in `block/source`. Release 1.3's patches
are the RTL change (01), the model (21), the bench cases (31) and the
documents (41). `signoff/cumbia_pre_block.toml` is its sign-off
configuration, with the block's limits, the specification's +6 ps of
hold and three planted faults for the bench: the abandon count a cycle
late, and release 1.2's two faults of the `STATUS` clear.

### Changes since release 1.2

- The sequencer takes the decoded `LOCK_POLY` write and abandons the
  record that still folds after the stage-2 UI of that cycle; a write
  after the record's last UI leaves it to finish, as before. A record
  whose start is the word just before the write is accepted and
  abandoned in that cycle and counted as abandoned only. The pattern
  lock's registered restart pulse is gone.
- The model applies a `LOCK_POLY` write in stream order, and the
  bench's `reads` run ends with seven abandoning writes, with reads of
  `EVENTS` and `STATUS` and a clear of `EVENTS` in the very next word,
  after one more UI, right after the start UI, one UI before the last,
  and a write right after the last UI that leaves the record to finish.
  On release 1.2's RTL that run fails eight read-backs.
- The specification's `STATUS` table defines busy and folding, and the
  interface document's sections 3.1 and 3.2 give the order of an
  `EVENTS` access around an ignored start and the first read that a
  full read-back queue drops.

### Targets and results of the block

The table gives each target of the specification against release 1.3's
layout (route-13, signed off by signoff-38) and release 1.2's (spare-02,
signoff-12; run release-22 rebuilt it and signoff-33 gave the same
figures to the last digit).

| Target | Limit | Release 1.3 (signoff-38) | Release 1.2 (signoff-12) |
|---|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +17.6 ps at SS, +164.3 at TT, +205.0 at FF | +12.3, +150.5, +193.1 |
| Hold, func and shift, 8 ps uncertainty | >= +6 ps (specification, section 14) | +23.5 ps at SS, +11.6 at TT, +7.3 at FF | +23.8, +13.9, +8.9 |
| Setup, shift, 10 ns | slack >= 0 | +6.74 ns at SS | +6.78 ns |
| Outline | 1.25 : 1; 18,129 to 18,130 um2 | die 150.552 x 120.420 um (1.2502), 18,129.5 um2 | same |
| Pin plan | the top's | outline, supply pins and every signal pin's shapes on the outline equal to route-07's (`make block-compare`) | route-07's |
| Equivalence | proved | final netlist equal to the synthesized netlist on every output, register, clock, reset and macro input, and to the RTL | same |
| Placed cells | about 48,000 | 47,099 in the final netlist plus taps and 506 spares; 43,840 synthesized | 47,116; 44,063 synthesized |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) | 5,457 |
| Bench, gate-level runs | every run passes | 12 of 12 on the RTL, the synthesized and the final netlist | 12 of 12 |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | same |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | same |
| Signal layers | M1 to M7 | M1 to M7, 246.5 mm of wire | 250.0 mm |
| Routing and DRC | no marker | 0 router markers; 0 deck markers in the rules judged (42 of 208 windows); LVS clean | same |
| Static IR drop | 3% per rail | 1.21% VDD, 1.27% VSS at 48.8 mW (28.7 mW in the macros, estimate) | 0.85%, 0.78% at 48.6 mW |
| Clock | port registers within 44.4 ps of the mean, 60 ps slew | 20.3 ps from the mean 255.0 ps at SS; worst clock slew 34.4 ps at TT | 11.9 ps of 248.4 ps, 24.8 ps |
| Scan | full scan, 8 chains | 6,786 flops in 8 chains, flushed and equal to the handed-off description | 6,788 flops in 8 chains |

The worst setup path at SS is the new abandon path, from
`u_sequencer.record_state[2]_reg` to `u_config.abandoned_records[14]_reg`
(+17.6 ps), and the worst hold path at FF runs from
`g_lane[0].u_lane.pending_upper[17]_reg`, a register of the clock leaf
whose driver the clock leaf stage moved, to the lane 0 fold memory's
write data (+7.3 ps).

## The four-lane derivative

`cumbia_pre_4lane` is the engine at four lanes, with eight macros on an
outline of its own, the block's ports, clock, modes and budgets,
release 1.2's `STATUS` clear and release 1.3's abandon in the decode
cycle. One record covers the four phases, and result bits 79:40 carry
the taps of lanes 2 and 3. Its RTL, model, bench and documents are
release 1.3's with the patch series in `four_lane/patches/`, which make
applies to a copy in `four_lane/source` inside the checkout; its flow
runs the block's stages with the settings of `four_lane/settings.tcl`
and the closure stage (`make four-place`, `make four-route`, ...). Its
specification is section 17 of the patched copy's specification, the
interface document's section 4 says what a user sees differently, and
the integration notes' section 11 what a top sees differently. Its RTL
was frozen at commit d5c3563 with the outline derived there; release
1.3's RTL patch reached it at commit ba70dba (specification, section
17.9).

| Target | Limit | `cumbia_pre_4lane` (four-route-09, signoff-40) |
|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +16.6 ps at SS, +114.6 at TT, +161.7 at FF |
| Hold, func and shift | >= +6 ps (specification, section 14) | +23.7 ps at SS, +19.4 at TT, +7.4 at FF |
| Setup, shift, 10 ns | slack >= 0 | +6.70 ns at SS |
| Outline | 1.25 : 1; 32,156 to 32,157 um2 from the RTL freeze | die 200.502 x 160.380 um (1.2502), 32,156.5 um2 |
| Placed cells | at most 144,000 logic cells (limits) | 75,450 synthesized; 83,684 in the final netlist plus 8 macros and taps |
| SLVT share | at most 35% | 2 cells at placement (0.0%, the floorplan check's count); 37 of 83,684 in the final netlist (0.04%) |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) |
| Bench, gate-level runs | every run passes | 12 of 12 on the RTL, the synthesized and the final netlist |
| Line and branch coverage | 90% | 99.2% lines, 98.6% branches |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100.0% |
| Signal layers | M1 to M7 | M1 to M7, 453.0 mm of wire |
| Routing and DRC | no marker | 0 router markers; 0 deck markers in the rules judged (72 of 357 windows); LVS clean |
| Static IR drop | 3% per rail | 0.83% VDD, 0.83% VSS at 90.1 mW (57.4 mW in the macros, estimate) |
| Clock | port registers within 44.4 ps of the mean, 60 ps slew | 36.1 ps from the mean 314.8 ps at SS; worst clock slew 43.6 ps at TT |
| Scan | full scan, 8 chains | 11,085 flops in 8 chains, flushed and equal to the handed-off description |
| Own checks | every one passes (requirements) | all but the floorplan check, which fails on the sequencer (below) |

The derivative is not signed off. Its floorplan check fails one rule on
four-route-09's placement: the sequencer's cell centroid lies at
x = 64.4 um, where the plan's band lies between the west and east
pairs' centres, from 74.0 to 126.5 um. The miss stands in
`signoff/pending` under the check's key,
`cumbia_pre_4lane-check-floorplan`, with its cause, and the placement
was not run again for it (see "Open items and weaknesses"). On this
layout the derivative's other own checks (reset, scan flush of 11,085
flops against its scan description, spares, clocks, stall report,
clock driver) and both views checks passed, run with `make -k`, and
`make four-own-faults` caught every planted fault. The
`stall_broadcast` group's 2,862 endpoints have +17.6 ps of setup at SS
and +15.2 ps of hold at FF. The sign-off's worst hold at FF, +7.4 ps
from `u_result.beat_data[77]_reg` to `u_result.res_data[77]_reg`, is
half the +15.0 ps that the closure stage's own timing gave.

Runs four-place-01 and four-place-02 derived the outline and took the
residual adder's operand decode off its path (patch 02), four-route-01
to four-route-03 were the first full runs in a second checkout,
repeat-02 showed the block's stages unchanged by the product settings,
release-20 to release-22 were release builds, and four-route-09 is the
layout of release 1.3's RTL.

## Release 1.2's ECO and the frozen design

Release 1.2 was a metal-only ECO on route-07's final database, the
layout of release 1.1, made from six spare cells (runs spare-01 and
spare-02). Release 1.3's own layout replaces it, so its scripts and
patches stay in the tree outside `make signoff`, `make release` and
CI: `eco/` holds the patches of release 1.2, which release 1.3 still
applies first, the spare-cell patch list `eco/status_clear.eco`, its
script `eco/spare_eco.tcl`, the committed base and the planted faults,
and `mk/eco.mk` and `signoff/cumbia_pre_eco.toml` run them (`make
eco-signoff`, `make eco-own-faults`). The frozen design, release 1.1,
is built from `rtl/` by `make` and signed off by `make frozen-signoff`
with `signoff/cumbia_pre.toml`. Both last ran at commit 3869d01 in run
release-22: the frozen rebuild passed its recorded and release runs
(signoff-31, -32), and release 1.2's ECO gave release 1.2's figures to
the last digit and passed its recorded and release runs (signoff-33,
-34), with its own faults caught.

The base is route-07's `6_final.odb`, committed compressed as
`eco/base/cumbia_pre_route07.odb.xz` (a generated file, 11.6 MB, made
by `xz -9` from route-07's build), with the SHA-256 checksum
`3679b7fa1f6cd607ee33b4e4a7feae3ecadb73b70e63866590c6a8ab95fc5bf9`,
which signoff-09's report gives for its input and which the ECO stage
checks. Release 1.3's abstract comparison writes its reference
abstract from it.

| Spare (cluster `lane1_1`) | Drives | Function |
|---|---|---|
| `spare_lane1_1_nor2x1_0` | `eco_address_21_zero` | address bits 2 and 1 low |
| `spare_lane1_1_nand2x1_0` | `eco_address_low_n` | not (address bits 2 to 0 = 001) |
| `spare_lane1_1_nor2x1_1` | `eco_address_low` | address bits 3 to 0 = 0001 |
| `spare_lane1_1_nor2x1_2` | `eco_upper_write` | write strobe, address bits 7 to 4 low |
| `spare_lane1_1_aoi21x1_0` | `eco_errors_keep` | no reset, `LOCK_POLY` or `STATUS` write (16 loads) |
| `spare_lane1_1_invx1_0` | `eco_errors_clear` | its inverse (3 loads) |

Release 1.2's figures (spare-02, signoff-12, and signoff-33 in run
release-22): setup +12.3 ps at SS, +150.5 at TT and +193.1 at FF, hold
+23.8, +13.9 and +8.9 ps, 47,116 cells in the final netlist, 250.0 mm
of wire, IR drop 0.85% VDD and 0.78% VSS at 48.6 mW, port registers
within 11.9 ps of the mean 248.4 ps at SS, 0 router and deck markers,
LVS clean.

## Rebuilds

Two builds of one commit at one thread count do not give equal
layouts. The first stage whose output differs is placement, in the
orientation of one to four cells of 47,213 (run repeat-01).
`optimize_mirroring` sorts its nets by half-perimeter from a hash map
keyed by address, so nets of equal length come out in an order that
changes from one process to the next, and the greedy mirroring of a
cell that two such nets share can change with it. The step runs in
placement, after the tree and at global route, and no option orders the
ties. A rebuild therefore reproduces exactly the synthesized netlist,
the floorplan, the power grid, the scan swap and the placement's
positions, and everything from placement on only within the record's
tolerance: slacks, hold buffers, cell and wire counts, power and IR
drop. The release run compares its figures with the record of the same
build, so this does not affect it. Synthesis runs under `setarch -R`,
which made its netlists repeat (run release-20); a synthesis of each
product in a second checkout at commit 413c269 gave the same
netlist, byte for byte, as the one that runs route-13 and four-route-09
placed.

## Open items and weaknesses

`signoff/pending` holds one row, `cumbia_pre_4lane-check-floorplan`:
the derivative's own floorplan check fails (see "The four-lane
derivative"), and the derivative is not signed off while it does.
Nothing that the sign-off command checks is open for either product.
These stand beside the sign-offs:

- `make release` has not yet passed end to end on one commit. Run
  release-22 (commit 3869d01) passed every sign-off that it reached
  and stopped on a make race, fixed since (commit 3780fc2). This
  release's layouts, route-13 and four-route-09, were built by the
  flow's stage targets in two clones and signed off by each chain's own
  targets, not by one `make release`; at 8 threads it takes about six
  hours with the derivative's ECO tries.
- The derivative's floorplan miss: no region, guide or net weight
  holds the sequencer in its band, and the placement was not run
  again, so a rebuild, whose placement positions repeat, fails the
  check the same way. Closing it needs a placement that holds the
  sequencer and a new layout of the derivative, with its sign-off,
  views and checks.
- The derivative's first ECO round stops on a pin without access point
  (DRT-1231) until a later try with a wider cleared neighbourhood
  routes clean: `g_lane[0].u_lane.lane_fold_energy[42]_reg/SI` three
  tries in a row in run release-22 and in four-route-07 and release-21,
  and `g_lane[2].u_lane.value_history[0][11]_reg/D` and then twice
  `u_result.g_energy[1].g_present.low[14]_reg/D` in four-route-09, whose
  fourth try routed clean. In release-22 the flop was not moved, resized
  or turned by the repair; this run's pins were not examined. The cause
  is not found, and each stopped try costs 20 to 30 minutes.
- Its ECO closes only with the closure stage's third round. The hold
  repair does not keep a setup margin of its own, which would treat
  the cause in the first two rounds; that needs a change of the ECO
  script and a new run of both products' ECO stages, not made.
- The 15 ps hold margin of its ECO doubles the hold buffers (5,046 in
  four-route-09 against 2,569 at 9 ps in run four-route-02); a smaller margin was not
  tried.
- Its configuration registers settle in the middle band east of the
  field's centre line, not in the west strip of the plan; the floorplan
  check holds them west of the east strip, as in the block.
- The bench checks the completed-record count only up to 64 at four
  lanes (bit 7 of it is a surviving mutant), since the sign-off's
  budget of 40 s for all bench runs together leaves no room for the 64
  more records of bit 7. Its runs took 34.4 s of simulation
  in signoff-40 (46 to 52 s in bench-only runs on a loaded machine, which
  the sign-off notes and does not fail).
- The planted fault `abandon_late` (the abandon count a cycle late) is
  caught by one read-back of the `reads` run only: with the count a
  cycle late, the clear in the next word and the late count meet in
  one cycle and the clear wins, and the reads after a STATUS read come
  two words after the write. The derivative's sign-off plants no fault
  of the abandon.
- The router joined access points of a pin by M1 across the pin's own
  sideways tab on nets of the derivative, which its closure stage
  routes again above M1. The block's flow has no such step, and one net
  of release 1.3 (`clknet_4_6_0_g_lane[1].u_lane.fold_clk`, `make
  report-pin-tabs`) stays as routed; the deck found no marker in the
  windows that signoff-38 drew, which need not hold it.
- The sign-offs drew 42 of the block's 208 and 72 of the derivative's
  357 windows for the deck.

The following stand beside the block's sign-off:

- The clock tree leaves leaf buffers up to 35 um from the centroid of
  their registers, and the router takes the leaf nets mostly on M2 and
  M3, not on the clock layers. The clock leaf stage moves only the
  drivers of leaves over 55 ps of slew at TT (one in route-13); the
  tree's clustering itself is unchanged. The move made the clock of
  that leaf's registers earlier, and the worst hold path at FF, from
  one of them, has +7.3 ps against the +6 ps goal.
- The configuration registers and the pattern lock, about 2,950 cells,
  have no spare cluster of their own in the block (the derivative's
  settings give it three), against the specification's one cluster for
  every 1,800 cells of a unit.
- Release 1.3's layout is new, so every view of release 1.2 must be
  taken again; the outline, supply pins and every signal pin's shapes
  on the outline are route-07's, and each pin's own wire to its first
  via is not.
- Timing at the macro pins rests on the macro's typical-only model,
  which the sign-off derates by 10%.
- The keep-out fault of the physical views check fails in MX only: in
  R0 every pin stays reachable along its own track with the keep-out
  boxes obstructed. The check does not test the clearance that the
  abstract leaves around each pin, which is kept for a top's real
  routing.
- The abstract closes gaps of under eight pitches on M1 to M4, so a top
  cannot route through the block there; no top-level route over it was
  run.
- The ECO stage's setup margin of 10 ps in the flow was set from one
  trial (run eco-04).
- The worst input slew is 254.1 ps of the 320 ps limit at SS
  (signoff-38), on the test-enable pin of a split result-unit clock gate.
- Fences for the units in their planned bands could not be legalized
  (run place-08), so placement stays free; the floorplan check holds
  each unit's centroid to its band.
- The views check runs the router's pin access, not a full top-level
  route (run handoff-01 routed release 1.1's abstract once, with 0
  markers).
- In MX only one of the two pin layers lies on the kit's tracks, since
  the M4 and M6 track offsets do not mirror alike.
- Rebuilds of one commit differ from placement on, as stated above.
- The macros are clocked after the register mean at SS and the clock
  gates ahead of it (integration notes, section 4).
- The detailed route stage reports its router markers without failing
  on them (0 in every run so far); the ECO, closure and clock leaf
  stages fail on any.
- Three mutants survive in both products, the same three as in release
  1.2 (two of the 30 drawn and one of the 20 in control), each shown to
  change nothing at the ports; the testbench README gives the reasons.
- The scan check flushes patterns at logic level without delays; shift
  timing is left to the sign-off's `shift` mode, and capture is not
  simulated. The scan description states inversions only in comments.
- The locked limits give `cells = 96000`, twice the planned 48,000 of
  the requirements. It only loosens the synthesis size bar.
- The block is flat, so no flat timing across levels applies.

## Test command

    make ci

It runs, for the block, release 1.3's model tests, the four-state reset
check on its RTL, `signoff run signoff/cumbia_pre_block.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with
the CI gate (`checks/flow_gate.tcl`) and the floorplan and scan check
(`checks/floorplan_check.py`) in a build folder of its own, and
`signoff run --early` on that placed database (`make block-ci`). For
the four-lane derivative it runs the model tests, synthesizes the
patched copy and runs `signoff run signoff/cumbia_pre_4lane.toml --only
lock,design,bench` and `--early` on the synthesized netlist (`make
four-model-test four-ci`). `.ci/run` calls it with an empty home.

The project needs these tools: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the KLayout Python
module (for the layout picture) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Sign-off and hand-off

    make signoff
    make release

`make signoff` builds both products and runs their sign-offs, the
block's (`make block-signoff`) and the four-lane derivative's (`make
four-signoff`);
`make -j2` runs them side by side. Each applies its patches to a copy,
runs its flow from synthesis to GDS and SPEF, runs its whole `signoff
run` (both modes, SS, TT and FF), writes its hand-off views and runs
the own checks and both views checks on them; the block's chain ends
with the comparison of its abstract with route-07's. `make release`
runs the two chains side by side with `--record`, then each product's
`signoff run --release` (into `build/signoff/block_release` and
`build/signoff/four_release`) and its own faults (`make
block-own-faults`, `make four-own-faults`), each of which runs every
own check on a planted bad input, where it must fail.

The own checks, on release 1.3's layout:

| Target | Checks | Result on release 1.3 (route-13) |
|---|---|---|
| `check-scan` | Flushes patterns through every chain of the final netlist in Icarus, and compares each chain with the handed-off description | 8 chains, 6,786 of 6,786 flops, no mismatch, equal to the description; 72 spare flops outside the chains |
| `check-reset-x` | No control output is unknown after reset, in four-state simulation of the RTL | pass, 897 cycles |
| `check-floorplan` | Outline ratio, pin sides, macro orientations, unit centroids, SLVT share, scan flops, on the placed design | pass; 59.5% utilization after placement, sized for 54.1%; no SLVT cell |
| `check-spares` | Every spare where the spare report puts it, FIRM | 506 of 506, none used |
| `check-clocks` | Clock arrivals at registers, macros, clock gates and port registers, a session per corner | pass at SS, TT and FF |
| `report-stall` | The `stall_broadcast` path group at SS and FF | 1,593 endpoints, setup +17.7 ps at SS, hold +9.9 ps at FF |
| `report-clock-driver` | Load, transition and delay of the top's `clk` driver, a session per corner | 19.4 fF load, 42.2 ps transition, 17.1 ps delay at SS |
| `check-views` | The timing views against flat timing, and the hand-off SDCs against the sign-off run's own port-path slacks | pass: 48 of 48 view rows within 0.39 ps of flat timing, every hand-off SDC row within 0.01 ps of the sign-off run, 18 rows not timed, against a tolerance of 3 ps |
| `check-views-physical` | Pin access and a top M9 grid with the abstract in R0 and MX, and the Liberty views' supply pins and area | pass: 207 of 207 pins with access in R0 and MX, 23 of 23 straps joined, 6 Liberty views |
| `block-compare` | Outline, supply pins and every signal pin's shapes on the outline against route-07's abstract, written by the same writer | pass: outline and 209 pins equal |

The integration notes (`doc/integration.rst`) state what the block
assumes of its neighbours, what each view was checked against and what
changed for the top. They give release 1.3's figures from route-13 and
signoff-38 and list what changed for a top since release 1.2 (section
10). Section 11 gives the derivative's figures from four-route-09, its
final database, signoff-40 and the own checks on that layout.

## Other targets

| Target | Does |
|---|---|
| `make block-STAGE` | A flow stage of the block, release 1.3 (`block-synth` to `block-spef`), under `build/block/flow/` |
| `make block-source`, `block-bench`, `block-model-test`, `block-fault` | Release 1.3's patched copy, its local bench, its model tests, and a planted fault on the copy |
| `make block-views`, `block-own-checks`, `block-handoff`, `block-compare`, `block-own-faults` | Release 1.3's views, own checks, views checks, abstract comparison and own faults |
| `make four-STAGE` | A flow stage of the four-lane derivative (`four-synth` to `four-spef`), under `build/four_lane/flow/` |
| `make four-source`, `four-model-test`, `four-fault` | The derivative's patched copy, its model tests, and a planted fault on the copy |
| `make four-views`, `four-own-checks`, `four-handoff`, `four-own-faults` | The derivative's views, own checks, views checks and own faults |
| `make four-picture`, `make block-picture` | Render `doc/layout_4lane.png` and `doc/layout.png` from the final databases |
| `make synth floorplan pdn place gates spares tree scan cts global-route route eco closure finish gds spef` | Flow stages of the frozen design, release 1.1, under `build/flow/`; `closure` copies the ECO stage's database unless `CLOSURE=1` |
| `make frozen-signoff`, `frozen-handoff` | The frozen design's sign-off, and its views and checks |
| `make eco-signoff`, `eco-own-faults` and the other `eco-` targets | Release 1.2's metal-only ECO on route-07's database, its sign-off, views, checks and faults |
| `make report-pin-tabs` | Lists the nets whose routed M1 crosses a sideways M1 tab of their own pin (`PIN_TAB_ODB`, default the final database) |
| `make report-unit-loads`, `four-unit-loads` | Counts the input pins, by unit, on the nets of one unit's cells (`UNIT_LOADS`, default `u_config`) in the synthesized netlist as the floorplan stage links it; `four-unit-loads` on the derivative |
| `make bench`, `make vectors` | The frozen design's twelve bench runs locally with Verilator, and its vectors from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from a database (`PICTURE_ODB`), fill and taps left out |
| `make scan-description` | Writes the scan chains of the final database as a DEF `SCANCHAINS` section |

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL of the frozen design, release 1.1, one module per file |
| `tb/` | Testbench and its run list |
| `model/` | Reference model, its tests and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC files by clock and interface, and one per mode |
| `flow/` | Flow stages (Tcl and OpenDB Python) |
| `checks/` | The project's own checks and their planted faults |
| `signoff/` | Sign-off configurations of the block, the four-lane derivative, the frozen design and the release 1.2 ECO, locked limits and open items |
| `mk/` | Make rules of the products, the own checks, the hand-off views and the release 1.2 ECO |
| `doc/` | Specification, interface, microarchitecture, integration notes, review table, layout pictures |
| `runs/` | Run table, sign-off record and run records |
| `block/` | The block, release 1.3: patch series, file list and planted fault (its patched copy `block/source` is made by make and not committed) |
| `eco/` | Release 1.2: patches, spare-cell patch list and script, base database, planted faults |
| `four_lane/` | The four-lane derivative: patch series, product settings, file list and planted fault (its patched copy `four_lane/source` is made by make and not committed) |

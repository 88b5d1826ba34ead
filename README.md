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
`doc/specification.rst`.

## Release 2.0

Release 2.0 holds two products, which `make release` builds and signs
off side by side from a fresh clone (run release-20):

| Product | Cell | Lanes, macros | Die | Layout | Sign-off |
|---|---|---|---|---|---|
| The block, release 1.2 | `cumbia_pre` | 2, four `fakeram_256x64` | 150.552 x 120.420 um | route-07's database with release 1.2's metal-only ECO, unchanged | **SIGNOFF PASS** (signoff-18, release run signoff-21) |
| The four-lane derivative | `cumbia_pre_4lane` | 4, eight `fakeram_256x64` | 200.502 x 160.380 um | run release-20, after its closure stage | **SIGNOFF PASS** (signoff-22, release run signoff-23) |

| `cumbia_pre`, release 1.2 | `cumbia_pre_4lane` |
|---|---|
| ![Release 1.2 layout by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots, the six used spares in magenta and the 16 rerouted nets in black](doc/layout.png) | ![Four-lane layout of run release-20 by unit: lanes 0 to 3 blue, cyan, purple and brown, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots](doc/layout_4lane.png) |

The figures of this README come from run release-20: `make release` in
a fresh clone with an empty build folder at commit 8839d98, at 8
threads a flow stage. It built and recorded all three products and
stopped at the derivative's recorded sign-off, which failed setup by
11.2 ps and had one deck marker (signoff-19). The clone was pulled to
commit 90f0f41, which adds the closure stage and changes no input of
the block's or release 1.2's stages, and the rest of the release
recipe ran there command by command: the derivative's closure, GDS and
SPEF (`make four-gds four-spef`), its recorded sign-off (signoff-22),
views, own checks and views checks, and the release runs of the three
configurations with the own faults. Run release-21 then ran `make
release` end to end in a fresh clone at commit fa6a046: the block's
chain passed again, and the derivative's stopped in its first ECO
round. Run release-22 at commit 3869d01 passed every sign-off that it
reached, the derivative's recorded one included (signoff-35), and
stopped in the derivative's views step (see "Open items and
weaknesses"). The derivative's RTL is
frozen at commit d5c3563 (its specification, section 17.9).

### What `make signoff` builds and signs off

- The four-lane derivative (`make four-signoff`): the patched copy of
  its RTL, its flow from synthesis to GDS with the closure stage, the
  whole `signoff run signoff/cumbia_pre_4lane.toml`, its views, own
  checks and views checks.
- Release 1.1's frozen design (`make frozen-signoff`): its flow from
  the frozen RTL and `signoff run signoff/cumbia_pre.toml`. It keeps
  the block buildable; it is not the released layout.
- Release 1.2's ECO (`make eco-signoff`): the spare-cell patch on
  route-07's committed database, `signoff run
  signoff/cumbia_pre_eco.toml`, the views, own checks, views checks and
  abstract comparison. This is the block that release 2.0 hands off.

`make release` runs the derivative's chain beside the block's: each
product's sign-off with `--record`, then its `--release` run against
that record, then the own faults of the derivative and of release 1.2.

### Closed in release 2.0

- The derivative is signed off in both modes at SS, TT and FF with the
  block's bars, hold at least +6 ps included (signoff-22, -23).
- Its spare clusters cover the configuration registers and the pattern
  lock (two and one), the item that release 1.2 left open.
- Synthesis repeats between runs and checkouts: it runs under
  `setarch -R`, which removed the netlists' run-to-run variation in
  buffer order (run release-20), the likely cause of route-08's 16
  lines.
- The block and release 1.2 still build and pass: the frozen rebuild
  synthesized 43,964 cells and passed (signoff-17, -20), and release
  1.2's ECO gave its figures to the last digit (signoff-18, -21).

### Open

See "Open items and weaknesses" below. In short: `make release` has
not passed end to end on one commit (run release-22 passed every
sign-off that it reached, the derivative's recorded one included, and
stopped on a make race in the derivative's views step, since fixed;
not yet rerun); its first ECO round stops on one pin without access
point until a later try; the derivative's
configuration registers settle in the middle band rather than the west
strip; its ECO needs a third round and a pin-tab route to close, and
its 15 ps hold margin doubles the hold buffers; the completed-record
count is checked only to 64 at four lanes; a rebuild differs from
placement on (mirroring ties), and the released block carries one net
of the pattern that gave the derivative's deck marker, outside the
windows that its sign-off drew.

## The four-lane derivative

`cumbia_pre_4lane` is the engine at four lanes, with eight macros on an
outline of its own, the block's ports, clock, modes and budgets, and
release 1.2's `STATUS` clear. One record covers the four phases, and
result bits 79:40 carry the taps of lanes 2 and 3. Its RTL, model,
bench and documents are release 1.2's with the patch series in
`four_lane/patches/`, which make applies to a copy in
`four_lane/source` inside the checkout; its flow runs the block's
stages with the settings of `four_lane/settings.tcl` and the closure
stage (`make four-place`, `make four-route`, ...). Its specification is
section 17 of the patched copy's specification, the interface
document's section 4 says what a user sees differently, and the
integration notes' section 11 what a top sees differently.

| Target | Limit | `cumbia_pre_4lane` (release-20, signoff-22) |
|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +10.3 ps at SS, +120.2 at TT, +157.7 at FF |
| Hold, func and shift | >= +6 ps (specification, section 14) | +29.6 ps at SS, +19.2 at TT, +15.0 at FF |
| Setup, shift, 10 ns | slack >= 0 | +6.73 ns at SS |
| Outline | 1.25 : 1; 32,156 to 32,157 um2 from the RTL freeze | die 200.502 x 160.380 um (1.2502), 32,156.5 um2 |
| Placed cells | at most 144,000 logic cells (limits) | 75,282 synthesized; 83,383 in the final netlist (4,944 hold buffers) plus 8 macros and 4,294 taps |
| SLVT share | at most 35% | 59 cells, 0.07% |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) |
| Bench, gate-level runs | every run passes | 12 of 12 on the RTL, the synthesized and the final netlist |
| Line and branch coverage | 90% | 99.2% lines, 98.6% branches |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% |
| Signal layers | M1 to M7 | M1 to M7, 449.6 mm of wire |
| Routing and DRC | no marker | 0 router markers; 0 deck markers in the rules judged (72 of 357 windows); LVS clean |
| Static IR drop | 3% per rail | 1.11% VDD, 0.84% VSS at 89.9 mW (57.4 mW in the macros, estimate) |
| Clock | port registers within 44.4 ps of the mean, 60 ps slew | 31.4 ps from the mean 319.4 ps at SS; worst clock slew 52.9 ps at TT |
| Scan | full scan, 8 chains | 11,087 flops in 8 chains of 1,385 to 1,387, flushed and equal to the handed-off description |

On the closed layout the derivative's own checks (floorplan, reset,
scan flush against its scan description, spares, clocks, stall report,
clock driver) and both views checks passed, and `make four-own-faults`
caught every planted fault (run release-20). The freeze paths after
routing: the ready freeze reaches 208 endpoints at +104.0 ps of setup
at SS and +17.9 ps of hold at FF, the gap freeze 292 at +167.0 and
+40.0 ps, and the whole `stall_broadcast` group 2,846 at +17.6 and
+15.1 ps, with no copy of either freeze.

Runs four-place-01 and four-place-02 derived the outline and took the
residual adder's operand decode off its path (patch 02), four-route-01
to four-route-03 were the first full runs in a second checkout,
repeat-02 showed the block's stages unchanged by the product settings,
and release-20 is the release build with its closure.

## The block: release 1.2

This is release 1.2 of the block. It is release 1.1 with one
functional change: a write to `STATUS` clears the bit-error count,
`STATUS` [31:16], and nothing else (specification, revision history).
The change is a metal-only ECO on release 1.1's own layout, route-07's
final database, made from six spare cells. No cell is added, removed,
resized or moved, and every base layer is route-07's.

Its figures come from one `make release` in a fresh clone with an
empty build folder, at 8 threads. The clone built the frozen design's
flow at commit 12cc2b0 (run route-08), was pulled to commit 27ba476,
which changed no input of a flow stage, and ran `make release` there.
That run signed off the rebuilt frozen design in its own configuration
(runs signoff-11 and signoff-13), applied the ECO to the committed
base (run spare-02), signed it off in the ECO's configuration (runs
signoff-12 and signoff-14), wrote the hand-off views from the ECO's
database and ran the own checks, the views checks and the own faults
on it (run checks-06). The later commits change only CI's package
list, documents and records. The frozen design's recorded sign-off (signoff-11)
ends in **SIGNOFF PASS** with 28 checks passed and its release run
(signoff-13) in SIGNOFF PASS with 29, its record 18 of 18. The ECO's
recorded sign-off (signoff-12) ends in **SIGNOFF PASS** with 30 checks
passed, and its release run (signoff-14) in SIGNOFF PASS with 31, its
record 18 of 18. Every own check, views check and planted fault passed
(checks-06). `signoff/pending` is empty. The whole run took 5,507 s
after the flow's 3,148 s.

Release 2.0's run release-20 made release 1.2 again from the committed
base in a fresh clone: its recorded sign-off (signoff-18) passed with
every figure equal to signoff-12's to the last digit, its release run
(signoff-21) passed with its record 18 of 18, and its views, own
checks, views checks, abstract comparison and planted faults passed.

The frozen design's RTL and scripts are as in release 1.1, so `make`
still builds release 1.1 from its RTL (RTL frozen at commit a822eea).
Two changes of release 2.0 reach its flow without changing its
results: synthesis runs under `setarch -R`, and the finish stage reads
the closure stage's output, which for the block is a copy of the ECO
stage's database (its finish wrote the same bytes, run release-20).
The RTL, model, testbench, cases and documents of release 1.2 are
patches in `eco/` that make applies to a copy under `eco/source`,
and `signoff/cumbia_pre_eco.toml` is the ECO's sign-off configuration.

### Base database

The base is route-07's `6_final.odb`, the database that signoff-09
signed off and that release 1.1 handed off, committed compressed as
`eco/base/cumbia_pre_route07.odb.xz` (a generated file, 11.6 MB, made by
`xz -9` from route-07's build). Its content has the SHA-256 checksum
`3679b7fa1f6cd607ee33b4e4a7feae3ecadb73b70e63866590c6a8ab95fc5bf9`,
which signoff-09's report gives for its input and which the ECO stage
checks before it reads the base. A rebuild of the frozen design is not
the base: it differs from route-07 from placement on (run repeat-01),
and route-08 is such a rebuild.

### Changes since release 1.1

- A write to `STATUS` (0x01), whatever its data, clears `STATUS`
  [31:16] in the packet's own cycle at the port registers, in stream
  order with the UIs around it, as a `LOCK_POLY` write clears it. The
  lock, the PRBS position, records, shadows, `EVENTS`, `DROPS`,
  `CYCLES` and the read-back queue are unaffected. The specification,
  interface document, model, bench and cases give the new rule
  (patches in `eco/`), and the design review lists two faults that a
  plainer form of the change would have.
- The patch rewires six gates of spare cluster `lane1_1` (the nearest
  cluster holding every gate needed) and moves 19 loads of the count's
  logic to the two new clear terms (`eco/status_clear.eco`). 16 nets
  were routed again with 0 markers, 228.1 um of wire added (runs
  spare-01, spare-02).
- The abstract gives each metal layer as a closed region with the pin
  approaches, the pins' own wires and the M9 supply pins open: 576 KB
  and 12,930 rectangles against 62 MB and 1.5 million, read in 0.01 s
  instead of 1.3 s.
  A new planted fault writes it with the keep-out boxes obstructed and
  fails the physical views check.
- The clock driver figures of the integration notes come from a
  committed report (`make report-clock-driver`) on the release's
  layout, in place of route-03's figures.
- The layout picture marks the used spares and the rerouted nets.

### The ECO

| Spare (cluster `lane1_1`) | Drives | Function |
|---|---|---|
| `spare_lane1_1_nor2x1_0` | `eco_address_21_zero` | address bits 2 and 1 low |
| `spare_lane1_1_nand2x1_0` | `eco_address_low_n` | not (address bits 2 to 0 = 001) |
| `spare_lane1_1_nor2x1_1` | `eco_address_low` | address bits 3 to 0 = 0001 |
| `spare_lane1_1_nor2x1_2` | `eco_upper_write` | write strobe, address bits 7 to 4 low |
| `spare_lane1_1_aoi21x1_0` | `eco_errors_keep` | no reset, `LOCK_POLY` or `STATUS` write (16 loads) |
| `spare_lane1_1_invx1_0` | `eco_errors_clear` | its inverse (3 loads) |

The patch list names synthesized gate and register pins, and the stage
traces each moved load through buffers to the driver that the list
expects before it moves it, so it also applies to a rebuild. The
stage fails on any cell added, removed, resized or moved, on a used
spare input left on its tie net, and on any router marker. The worst
path through the patch has +139.2 ps of setup at SS, from
`u_acquisition.cfg_address[5]_reg` to `u_lock.lock_errors[13]_reg`,
and +78.0 ps of hold at FF (run spare-01, own timing session). The
AOI21 drives its 17 loads with a 183 ps slew at SS.

## Targets and results of the block

The table gives each target of the specification against the ECO's
layout (spare-02, signed off by signoff-12; run release-20 rebuilt it
and signoff-18 gave the same figures to the last digit), the frozen
design as release-20 rebuilt it (signoff-17) and release 1.1 (route-07,
signoff-09).

| Target | Limit | Release 1.2 | Frozen rebuild | Release 1.1 |
|---|---|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +12.3 ps at SS, +150.5 at TT, +193.1 at FF | +11.4, +148.6, +191.7 | +12.3, +150.5, +194.1 |
| Hold, func and shift, 8 ps uncertainty | >= +6 ps (specification, section 14) | +23.8 ps at SS, +13.9 at TT, +8.9 at FF | +24.8, +14.0, +8.8 | +23.8, +13.9, +8.9 |
| Setup, shift, 10 ns | slack >= 0 | +6.78 ns at SS | +6.78 ns | +6.78 ns |
| Frozen layout | every kind kept | ports, clock tree, base layers, pins, pin order and outline unchanged; 0 cells added, removed, resized or moved; 16 nets rerouted | | |
| Equivalence | proved | final netlist equal to the patched RTL's synthesis and to the patched RTL on every output, register, clock, reset and macro input | | |
| Placed cells | about 48,000 | 47,116 in the final netlist plus 2,732 taps, 506 spares of which 6 used; 44,063 synthesized from the patched RTL | 47,114, 43,964 synthesized | 47,116 |
| Outline | 1.25 : 1; 18,129 to 18,130 um2 | die 150.552 x 120.420 um (1.2502), 18,129.5 um2 | same | same |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) | 5,457 | 5,457 |
| Bench, gate-level runs | every run passes | 12 of 12 on the patched RTL, its synthesis and the ECO's netlist | 12 of 12 | 12 of 12 |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | same | same |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | same | same |
| Signal layers | M1 to M7 | M1 to M7, 250.0 mm of wire | 249.7 mm | 249.8 mm |
| Routing and DRC | no marker | 0 router markers; 0 deck markers in the rules judged (42 of 208 windows); LVS clean | same | same |
| Static IR drop | 3% per rail | 0.85% VDD, 0.78% VSS at 48.6 mW | 0.85%, 0.78% | 0.85%, 0.78% |
| Clock | port registers within 44.4 ps of the mean, 60 ps slew | port registers within 11.9 ps of the mean 248.4 ps at SS, worst clock slew 24.8 ps | 12.5 ps of 249.1 ps, 24.8 ps | 11.9 ps, 24.8 ps |
| Scan | full scan, 8 chains | 6,788 SDFH flops in 8 chains, flushed and equal to the handed-off description | | |

### Rebuilds

Two builds of one commit at one thread count do not give equal
layouts. The first stage whose output differs is placement, in the
orientation of one to four cells of 47,213 (run repeat-01).
`optimize_mirroring` sorts its nets by half-perimeter from a hash map
keyed by address, so nets of equal length come out in an order that
changes from one process to the next, and the greedy mirroring of a
cell that two such nets share can change with it. The step runs in
placement, after the tree and at global route, and no option orders the
ties. A rebuild therefore reproduces exactly the synthesized netlist
(43,964 cells), the floorplan, the power grid, the scan swap and the
placement's positions, and everything from placement on only within the
record's tolerance: slacks, hold buffers, cell and wire counts, power
and IR drop. The release run compares its figures with the record of
the same build, so this does not affect it.

## Open items and weaknesses

Nothing is open in `signoff/pending` for either product. These stand
beside the derivative's sign-off:

- `make release` has not yet passed end to end on one commit. Release
  2.0's figures come from a split run (release-20: `make release` at
  commit 8839d98 up to the derivative's failing recorded sign-off, the
  rest by hand at 90f0f41). Run release-21 (commit fa6a046) failed in
  the derivative's first ECO round, whose retry kept the stopped router
  call's 698 markers (DR-34); the ECO now routes each try in a process
  of its own. Run release-22 (commit 3869d01, 14,975 s) passed all five
  sign-offs that it reached: the frozen block and release 1.2 recorded
  and released (signoff-31 to -34, release 1.2's figures to the last
  digit), and the derivative recorded from an empty build folder
  (signoff-35, SIGNOFF PASS: setup +15.6 ps at SS, hold +15.0 ps at
  FF). It then stopped in the derivative's views step, where two makes
  ran together under the chains' job slots and one lost the synthesis
  stamp; each chain's makes now run one after another (commit 3780fc2).
  On release-22's build folder, with that fix, the derivative's views,
  own checks, views checks and release run (signoff-36, SIGNOFF PASS,
  record 18 of 18) passed. `make release` on commit 3780fc2 or later
  stays to be run; at 8 threads it takes about five hours.

- The derivative's first ECO round stopped three times in a row on the
  same pin without access point (`g_lane[0].u_lane.lane_fold_energy[42]_reg/SI`,
  DRT-1231) in run release-22, and the fourth try routed clean; the
  same pin stopped runs four-route-07 and release-21. The flop is not
  moved, resized or turned by the repair. The cause is not found, and
  the tries cost about 70 minutes of the release run.

- Its ECO closes only with the closure stage: the second round's hold
  buffers cost a lane 2 path 17.6 ps in routing (signoff-19, -11.2 ps),
  and a third round on the extracted result brought it to +10.3 ps. The
  hold repair does not keep a setup margin of its own, which would
  treat the cause in the first two rounds; that needs a change of the
  ECO script and a new run of both products' ECO stages, not made.
- The 15 ps hold margin of its ECO doubles the hold buffers (4,944
  against 2,569 at 9 ps in run four-route-02); a smaller margin was not
  tried.
- Its first ECO round routed 56,314 nets again, because two retries on
  pins without access point cleared ever wider neighbourhoods; it took
  2,639 s of the flow's 8,303 s.
- Its configuration registers settle in the middle band east of the
  field's centre line, not in the west strip of the plan; the floorplan
  check holds them west of the east strip, as in the block.
- The bench checks the completed-record count only up to 64 at four
  lanes (bit 7 of it is a surviving mutant), since the requirements'
  40 s for all runs together leaves no room for the 64 more records of
  bit 7, and the bench has its twelve runs.
- The router joined access points of a pin by M1 across the pin's own
  sideways tab on 4 nets of the derivative, 3 of the frozen rebuild and
  1 of release 1.2 (`make report-pin-tabs`). The deck found one of them
  (signoff-19); the closure stage routes them again above M1 for the
  derivative. The block's and release 1.2's nets stay as they are, and
  their sign-offs drew windows (42 of 208) that need not hold them.
- The derivative's sign-off drew 72 of the die's 357 windows for its
  deck.

The following stand beside the block's sign-off:

- The configuration registers and the pattern lock, about 2,950 cells,
  have no spare cluster of their own, against the specification's one
  cluster for every 1,800 cells of a unit, so release 1.2 reached into
  lane 1's cluster `lane1_1`, 17.5 um from the count. The next full
  build of the flow should give them a cluster.
- Release 1.2's base is route-07's database as committed; a rebuild of
  the frozen design differs from it from placement on, so the ECO's
  sign-off always starts from the committed base, never from a rebuild.
- The Liberty views and the hand-off SDCs at SS and FF differ from
  release 1.1's by up to 0.85 ps, and the SDCs' port reference register
  changed at SS (`u_config.rec_reciprocal[0]_reg`, 0.1 ps from the
  former) and at FF (`g_lane[0].u_lane.reciprocal_triple[21]_reg`,
  1.0 ps), after the extraction around the rerouted nets changed. This
  comparison with the release 1.1 views was made once (run checks-06)
  and is not a make target; `make eco-compare` holds the abstract's
  outline, pins and supply pins to the base's.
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
- The ECO's setup margin of 10 ps in the flow was set from one trial
  (run eco-04).
- The worst input slew is 275.1 ps of the 320 ps limit at SS, on the
  enable pin of a split sequencer clock gate, whose enable net drives
  five gates.
- Fences for the units in their planned bands could not be legalized
  (run place-08), so placement stays free; the floorplan check holds
  each unit's centroid to its band.
- The views check runs the router's pin access, not a full top-level
  route (run handoff-01 routed release 1.1's abstract once, with 0
  markers).
- In MX only one of the two pin layers lies on the kit's tracks, since
  the M4 and M6 track offsets do not mirror alike.
- Rebuilds of one commit differ from placement on, as stated above.
  Synthesis itself varied between runs of one input in the order of
  the buffers that insbuf adds (run release-20: three netlists in seven
  runs of the block), with address-space randomization as the cause;
  it now runs under `setarch -R`, and six runs so made repeated. The
  16 lines of route-08's synthesis are most likely that variation, not
  the checkout; route-08's netlist was not kept, so this was not
  compared. `setarch -R` does not fix the placer's mirroring ties: two
  placements of one netlist under it differed in the orientation of two
  cells, and more after the tree and repair (run repeat-03).
- The macros are clocked after the register mean at SS and the clock
  gates ahead of it (section 4 of the integration notes).
- The detailed route stage reports its router markers without failing
  on them (0 in every run so far); both ECO stages fail on any.
- The sign-off's drc judged 42 of the die's 208 windows, as it draws
  them.
- Three mutants survive in both configurations, the same three (two
  of the 30 drawn and one of the 20 in control), each shown to change
  nothing at the ports; the testbench README gives the reasons.
- In the patched bench only the `n256` run, which has no gaps, checks
  deterministically that the clear acts in the packet's own cycle, and
  only it clears a saturated count. The model refuses a `STATUS` read
  within 16 words of a differing UI, so the order around the write is
  checked by reads about 20 words later.
- The scan check flushes patterns at logic level without delays; shift
  timing is left to the sign-off's `shift` mode, and capture is not
  simulated. The scan description states inversions only in comments.
- The locked limits give `cells = 96000`, twice the planned 48,000 of
  the requirements. It only loosens the synthesis size bar.
- The block is flat, so no flat timing across levels applies.

## Test command

    make ci

It runs the model tests, `signoff run signoff/cumbia_pre.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with
the CI gate (`checks/flow_gate.tcl`) and the floorplan and scan check
(`checks/floorplan_check.py`), `signoff run --early` on the placed
database, and `signoff run signoff/cumbia_pre_eco.toml --only
lock,design,bench` on the patched copy (`make eco-ci`), so that the
release 1.2 patches keep applying to the frozen design. For the
four-lane derivative it synthesizes the patched copy and runs
`signoff run signoff/cumbia_pre_4lane.toml --only lock,design,bench`
and `--early` on the synthesized netlist (`make four-ci`). `.ci/run`
calls it with an empty home.

The project needs these tools: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the KLayout Python
module (for the layout picture) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Sign-off and hand-off

    make signoff
    make release

`make signoff` builds and signs off every product: the four-lane
derivative (`make four-signoff`: its flow with the closure stage,
`signoff run signoff/cumbia_pre_4lane.toml`, views, own checks and
views checks),
the frozen design and release 1.2's ECO; `make -j2` runs the derivative
beside the block. For the block it builds the frozen design from RTL to GDS and runs
`signoff run signoff/cumbia_pre.toml` whole (both modes, SS, TT and
FF). It then applies the patches to a copy (`make eco-source`),
synthesizes the patched RTL (`make eco-synth`), decompresses and checks
the base, applies the spare-cell patch and streams, extracts and
writes the ECO's layout (`make eco-layout`, under `build/eco/flow/`),
runs `signoff run signoff/cumbia_pre_eco.toml` whole, writes the
hand-off views from the ECO's database (`make eco-views`), and runs
the own checks, both views checks and the abstract comparison on it
(`make eco-own-checks eco-handoff`). `make release` runs two chains
side by side: the derivative's (`make four-signoff` with `--record`,
its `signoff run --release` into `build/signoff/four_release`, `make
four-own-faults`) and the block's (the frozen design's recorded and
release runs into `build/signoff/release`, release 1.2's into
`build/signoff/eco_release`, then `make eco-own-faults`). `make
frozen-handoff` builds release 1.1's views and checks on the frozen
design instead.

The ECO's configuration holds a `[frozen]` table against the base
(ports, clock tree, base layers, pins, pin order and outline), compares
the final netlist with the patched RTL's synthesis and the patched
RTL, and adds goals of hold at least +6 ps and no cell added, removed,
resized or moved. Its two planted faults (`eco/faults/`) drop the new
clear or make it restart the lock, and the bench must fail on each.

The own checks, on the ECO's layout:

| Target | Checks | Result on release 1.2 (checks-06) |
|---|---|---|
| `check-scan` | Flushes patterns through every chain of the final netlist in Icarus, and compares each chain with the handed-off description | 8 chains, 6,788 of 6,788 flops, no mismatch, equal to the description; 72 spare flops outside the chains |
| `check-reset-x` | No control output is unknown after reset, in four-state simulation of the patched RTL | pass, 897 cycles |
| `check-floorplan` | Outline ratio, pin sides, macro orientations, unit centroids, SLVT share, scan flops (`--routed`: the placement's utilization bound left out) | pass |
| `check-spares` | Every spare where the ECO's spare report puts it, FIRM, with each used spare's function | 506 of 506; 6 used |
| `check-clocks` | Clock arrivals at registers, macros, clock gates and port registers, a session per corner | pass at SS, TT and FF |
| `report-stall` | The `stall_broadcast` path group at SS and FF | setup +19.2 ps at SS, hold +9.0 ps at FF, as route-07 |
| `report-clock-driver` | Load, transition and delay of the top's `clk` driver, a session per corner | 18.3 fF load, 40.0 ps transition, 18.4 ps delay at SS |
| `check-views` | The timing views against flat timing, and the hand-off SDCs against the sign-off run's own port-path slacks | pass: 48 view rows within 0.39 ps, 2,994 sign-off port paths in 78 rows within 0.01 ps, 18 rows not timed |
| `check-views-physical` | Pin access and a top M9 grid with the abstract in R0 and MX, and the Liberty views' supply pins and area | pass: 207 of 207 pins with access in R0 and MX, 23 of 23 straps joined, 6 Liberty views |
| `eco-compare` | Outline, pins and supply pins of the ECO's abstract against the base's, written by the same writer | pass: outline, 209 pins and 437 pin shapes equal; obstructions differ on M3 to M6 |

`make eco-own-faults` runs each own check on a planted bad input,
where it must fail: the floorplan and flow gate faults on the frozen
design's placement, the others on the ECO's layout and views. The
integration notes (`doc/integration.rst`) state what the block assumes
of its neighbours, what each view was checked against and what changed
for the top in release 1.2.

## Other targets

| Target | Does |
|---|---|
| `make synth floorplan pdn place gates spares tree scan cts global-route route eco closure finish gds` | Flow stages, one database each under `build/flow/`; `closure` copies the ECO's database unless `CLOSURE=1` |
| `make spef` | Extracts the final database as the sign-off does |
| `make four-STAGE` | A flow stage of the four-lane derivative (`four-synth` to `four-spef`), under `build/four_lane/flow/` |
| `make four-source`, `four-model-test`, `four-fault` | The derivative's patched copy, its model tests, and a planted fault on the copy |
| `make four-views`, `four-own-checks`, `four-handoff`, `four-own-faults` | The derivative's views, own checks, views checks and own faults |
| `make four-picture` | Renders `doc/layout_4lane.png` from the derivative's final database |
| `make report-pin-tabs` | Lists the nets whose routed M1 crosses a sideways M1 tab of their own pin (`PIN_TAB_ODB`, default the final database) |
| `make bench` | The twelve bench runs locally with Verilator |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from a database (`PICTURE_ODB`), fill and taps left out |
| `make scan-description` | Writes the scan chains of the final database as a DEF `SCANCHAINS` section |
| `make eco-source eco-bench eco-model-test` | The patched copy, its local bench and its model tests |
| `make eco-synth eco-layout` | Synthesis of the patched RTL, and the spare-cell ECO on the base |
| `make eco-picture` | Renders `doc/layout.png` from the ECO's layout, with the used spares and rerouted nets |
| `make eco-fault ECO_FAULT=eco/faults/NAME.patch` | Plants one fault in the patched copy, as the ECO's sign-off does |

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and its run list |
| `model/` | Reference model, its tests and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC files by clock and interface, and one per mode |
| `flow/` | Flow stages (Tcl and OpenDB Python) |
| `checks/` | The project's own checks and their planted faults |
| `signoff/` | Sign-off configurations of the frozen design, the release 1.2 ECO and the four-lane derivative, locked limits and open items |
| `mk/` | Make rules of the own checks, the hand-off views, the release 1.2 ECO and the four-lane derivative |
| `doc/` | Specification, interface, microarchitecture, review table |
| `runs/` | Run table and records |
| `eco/` | Release 1.2: patches, spare-cell patch list and script, base database, planted faults |
| `four_lane/` | The four-lane derivative: patch series, product settings, file list and planted fault (its patched copy `four_lane/source` is made by make and not committed) |

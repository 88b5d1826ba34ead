# Cumbia-PRE

Cumbia-PRE is the pulse-response extraction engine of a serial-data
analyzer's acquisition ASIC: one flat ASAP7 block, `cumbia_pre`, at
1.125 GHz (888.8 ps) at SS. It locks to the PRBS9 pattern of one
channel's acquisition stream, folds the samples of two phase lanes over
1 to 256 pattern periods into `fakeram_256x64` memories, runs a fast
m-sequence transform in each lane and sends the least-squares pulse
response, the main cursor and the ISI, crosstalk and residual energies
on a 96-bit valid/ready stream. The acquisition stream also leaves
unchanged, five cycles later, for the trace memory. The specification
is `doc/specification.rst`.

![Cells of the routed run route-07 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots](doc/layout.png)

## Release 1.1

This is release 1.1 of the block. Its figures come from `make release`
in a fresh clone with an empty build folder, at 8 threads (run
route-07). The flow ran at commit 5563148. The clone was then pulled to
commit 552b53e, which changed only the views, the checks and the
records, so no stage was rebuilt, and `make release` ran there. The
recorded whole sign-off of that build (run signoff-09) ends in
**SIGNOFF PASS** with 28 checks passed, and the release run against
that record (run signoff-10) ends in SIGNOFF PASS with 29 checks
passed, its comparison with the record (18 of 18) among them.
`signoff/pending` is empty. The clone was then pulled to commit
dba29b9, which changed only the abstract writer, and `make handoff`
wrote the views again and ran both views checks, so the hand-off set
comes from that commit. The RTL is frozen at commit a822eea, and
synthesis ties `u_sequencer.first_position[9]` low (run synth-03).

Release 1.0 (route-05) stays buildable: `make release` in a checkout of
commit 25e8d77 builds it, and that commit's README gives its figures.

### Changes since release 1.0

- Each signal pin has a routing keep-out 0.5 um deep in front of it,
  and the abstract obstructs M1 to M8 by the block's shapes instead of
  whole layers. The detailed router's pin access finds an access point
  on all 207 signal pins with the abstract in a one-instance top, in R0
  and in MX (runs route-06, route-07).
- The abstract gives every M9 strap as a `VDD` (`USE POWER`) or `VSS`
  (`USE GROUND`) pin shape with no obstruction over it, and a top M9
  grid in the views check joins all 23 straps in both orientations.
- Hold closes to at least +6 ps at every corner, internal endpoints
  and input ports alike, so the neighbours need to give only the
  budgets. The repair stages work to 8 ps and the ECO to 9 ps in two
  rounds, the second on the extraction of the first (runs hold-01,
  route-06). The ECO's setup margin is 10 ps (run eco-04).
- The flow, the hand-off SDCs and the views check read the sequential
  Liberty as the sign-off does, without the condition on the clock
  gates' fall arc that left every register behind a gate unclocked in
  `shift`. That was the cause of the shift-mode hand-off SDCs reading
  more hold slack than the sign-off. The views check now compares each
  hand-off SDC with the sign-off run's own slack on every port path
  that it lists, and fails on release 1.0's shift SDCs (run
  handoff-01).
- The chains are handed off as a DEF `SCANCHAINS` description
  (`cumbia_pre.scandef`), and the scan check compares each chain that
  it traces in the netlist with it.
- The Liberty views carry `pg_pin` groups, related supply pins on every
  signal pin and the outline area.
- Spare cells are FIRM once placed, and a check holds every one to its
  place in the spare report.

## Targets and results

The table gives each target of the specification against the figure of
route-07 and its sign-off signoff-09, and route-05's figure where it
changed.

| Target | Limit | Measured | route-05 |
|---|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +12.3 ps at SS, +150.5 at TT, +194.1 at FF | +6.8 at SS |
| Hold, func and shift, 8 ps uncertainty | slack >= +6 ps inside the block (section 14 of the specification) | +23.8 ps at SS, +13.9 at TT, +8.9 at FF | +17.2, +9.2, +3.3 |
| Setup, shift, 10 ns | slack >= 0 | +6.78 ns at SS | |
| Placed cells | about 48,000 | 43,964 synthesized and 4 macros, 47,116 in the final netlist (plus 2,732 taps), 506 of them spares | 46,911 |
| Macros | 4 to 8 `fakeram_256x64` | 4 (`LANES` = 2) | |
| Outline | 1.25 : 1; goals 18,129 to 18,130 um2, ratio 1.248 to 1.253 | die 150.552 x 120.420 um (1.2502), 18,129.5 um2 | |
| Utilization | 54% at the start | 54.2% sized for the frozen netlist, 62.3% routed, taps included | 62.1% |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) | |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | |
| Bench, gate-level runs | every run passes | 12 of 12 on RTL, synthesized and final netlists | |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the survivors change no output | |
| RTL against netlist | proved equal | every output, register, clock, reset and macro input proved | |
| SLVT share | at most 35% | 13 of 47,116 cells | |
| Signal layers | M1 to M7 | M1 to M7, 249.8 mm of wire | 249.7 mm |
| Routing and DRC | no marker | 0 router markers, 0 deck markers in the rules judged (42 of 208 windows; 22,149 markers of 17 rules that stock blocks break too are not judged); LVS clean | |
| Static IR drop | 3% per rail | 0.85% VDD, 0.78% VSS at 48.6 mW | 0.85%, 0.88% |
| Clock, port registers, slew | port registers within 5% of the period, 60 ps slew | mean arrival 248.4 ps at SS, spread 44.1 ps; port registers within 11.9 ps of the mean; worst clock slew 24.8 ps | 42.9, 11.5 and 33.4 ps |
| Hold buffers | | 1,266 `HB4xp67` in the final netlist | 1,061 |
| Scan | full scan, 8 chains | 6,788 SDFH flops in chains of 848 or 849, each flushed in simulation and equal to the handed-off description; 72 spare flops outside the chains | |

Hold inside the block is at least +8.9 ps at every corner, and the
worst input port hold is +11.2 ps at FF, on the scan inputs (+19.0 ps
on the acquisition inputs, against +8.6 ps in route-05). Setup at SS is
least on the result unit's energy accumulation, from
`u_result.g_energy[0].g_present.low[2]_reg` to
`u_result.g_energy[0].g_present.low[23]_reg`.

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

Nothing is open in `signoff/pending`. The following stand beside the
sign-off:

- Timing at the macro pins rests on the macro's typical-only model,
  which the sign-off derates by 10%.
- The ECO's setup margin of 10 ps was set from one trial (run eco-04).
- No planted fault puts the layout's keep-out boxes back into the
  abstract, and the abstract writer recognises them by their exact
  size. A trial with them in left 79 pins without an access point in
  MX, so the check would fail on it.
- The worst input slew is 275.1 ps of the 320 ps limit at SS, on the
  enable pin of a split sequencer clock gate, whose enable net drives
  five gates.
- Fences for the units in their planned bands could not be legalized
  (run place-08), so placement stays free and the specification
  describes where it puts each unit; the floorplan check holds each
  unit's centroid to its band.
- The views check runs the router's pin access, not a full top-level
  route. A trial that routed every pin of route-07's abstract to a top
  pin on the die edge ended with 0 markers in R0 and in MX (run
  handoff-01); on release 1.0's layout the same trial left end-of-line
  markers at all 102 M6 pins. The trial is not a make target.
- In MX only one of the two pin layers lies on the kit's tracks, since
  the M4 and M6 track offsets do not mirror alike; the views check
  places the block with the M4 pins on track.
- The abstract is large (62 MB, 1.5 million rectangles), since it gives
  the block's shapes without merging.
- Rebuilds of one commit differ from placement on, as stated above.
- The macros are clocked after the register mean at SS and the clock
  gates ahead of it (section 4 of the integration notes).
- The detailed route stage reports its router markers without failing
  on them (0 in every run so far); the ECO stage fails on any.
- The sign-off's drc judged 42 of the die's 208 windows, as it draws
  them.
- Three mutant survivors remain, each shown to change nothing at the
  ports; the testbench README gives the reasons.
- The scan check flushes patterns at logic level without delays; shift
  timing is left to the sign-off's `shift` mode, and capture is not
  simulated. The scan description states inversions only in comments,
  which a test tool ignores.
- The locked limits give `cells = 96000`, twice the planned 48,000 of
  the requirements. It only loosens the synthesis size bar.
- The block is flat, so no flat timing across levels applies.

## Test command

    make ci

It runs the model tests, `signoff run signoff/cumbia_pre.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with
the CI gate (`checks/flow_gate.tcl`) and the floorplan and scan check
(`checks/floorplan_check.py`), and `signoff run --early` on the placed
database. `.ci/run` calls it with an empty home.

The project needs these tools: `signoff` (the sign-off command; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, the KLayout Python
module (for the layout picture) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Sign-off and hand-off

    make signoff
    make release

`make signoff` builds everything from RTL to GDS, runs `signoff run
signoff/cumbia_pre.toml` whole (both modes, SS, TT and FF), then writes
the hand-off views and runs the project's own checks and the views
checks. `make release` runs the same with `--record`, then `signoff run
--release` against that record in `build/signoff/release`. The RTL is
frozen at commit a822eea (specification, section 15). The own checks
are:

| Target | Checks | Result on route-07 |
|---|---|---|
| `check-scan` | Flushes patterns through every chain of the final netlist in Icarus, and compares each chain with the handed-off description | 8 chains, 6,788 of 6,788 flops, no mismatch, equal to the description; 72 spare flops outside the chains |
| `check-reset-x` | No control output is unknown after reset, in four-state simulation | pass, 897 cycles |
| `check-floorplan` | Utilization, outline ratio, pin sides, macro orientations, unit centroids in their bands, SLVT share, scan flops | pass |
| `check-spares` | Every spare cell of the final layout where the spare report puts it, FIRM | 506 of 506 |
| `check-clocks` | Clock arrivals at registers, macros, clock gates and port registers, a session per corner | pass at SS, TT and FF |
| `report-stall` | The `stall_broadcast` path group at SS and FF | worst paths in `runs/stall_broadcast-route-07.txt` |
| `check-views` | The timing views against flat timing, and the hand-off SDCs against the sign-off run's own port-path slacks, at each corner and mode | pass: 48 view rows within 0.39 ps, 2,992 sign-off port paths in 78 rows within 0.01 ps, 18 rows not timed |
| `check-views-physical` | Pin access and a top M9 grid with the abstract in R0 and MX, and the Liberty views' supply pins and area | pass: 207 of 207 pins with access in R0 and MX, 23 of 23 straps joined, 6 Liberty views with supply pins and the outline area |

`make own-faults` runs each own check on a planted bad input, where it
must fail (run checks-05). `make handoff` writes the abstract LEF, a
late and an early Liberty view for each corner, the netlist, SPEF, GDS,
the scan description and resolved SDCs for each mode and corner with a
manifest under `build/flow/views/`, and runs both views checks. The
integration notes (`doc/integration.rst`) state what the block assumes
of its neighbours and what each view was checked against.

## Other targets

| Target | Does |
|---|---|
| `make synth floorplan pdn place gates spares tree scan cts global-route route eco finish gds` | Flow stages, one database each under `build/flow/` |
| `make spef` | Extracts the final database as the sign-off does |
| `make bench` | The twelve bench runs locally with Verilator |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from a database (`PICTURE_ODB`), fill and taps left out |
| `make scan-description` | Writes the scan chains of the final database as a DEF `SCANCHAINS` section |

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
| `signoff/` | Sign-off configuration, locked limits and open items |
| `mk/` | Make rules of the own checks and the hand-off views |
| `doc/` | Specification, interface, microarchitecture, review table |
| `runs/` | Run table and records |

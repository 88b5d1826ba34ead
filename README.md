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

![Cells of the routed run route-05 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey, spare clusters as grey dots](doc/layout.png)

## Release 1.0

This is release 1.0 of the block. Its figures come from `make release`
in a fresh clone of commit 7ce815d with an empty build folder, at 8
threads (run route-05). The recorded whole sign-off of that build (run
signoff-06) ends in **SIGNOFF PASS** with 28 checks passed, the release
run against that record (run signoff-07) ends in SIGNOFF PASS with 29
checks passed, its comparison with the record among them, and
`signoff/pending` is empty. The release target and the sign-off ran
after pulling commit a7fc83f, which changed only the release target of
the Makefile, so no stage was rebuilt. The RTL is frozen at commit
a822eea; since then synthesis ties `u_sequencer.first_position[9]`
low (run synth-03) and the flow's outline is held to the frozen one.

## Targets and results

The table gives each target of the specification against the figure of
route-05 and its sign-off signoff-06, and route-02's figure where it
changed.

| Target | Limit | Measured | route-02 |
|---|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +6.8 ps at SS, +143.1 at TT, +186.9 at FF | +18.0 at SS |
| Hold, func and shift, 8 ps uncertainty | slack >= 0 | +17.2 ps at SS, +9.2 at TT, +3.3 at FF | +2.4 at SS |
| Setup, shift, 10 ns | slack >= 0 | +6.78 ns at SS | +6.77 ns |
| Placed cells | about 48,000 | 43,968 synthesized, 46,911 in the final netlist (plus 2,732 taps), 506 of them spares | 48,537 |
| Macros | 4 to 8 `fakeram_256x64` | 4 (`LANES` = 2) | |
| Outline | 1.25 : 1; goals 18,129 to 18,130 um2, ratio 1.248 to 1.253 | die 150.552 x 120.420 um (1.2502), 18,129.5 um2 | |
| Utilization | 54% at the start | 54.2% sized for this netlist, 62.1% routed, taps included | 62.3% routed |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) | |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | |
| Bench, gate-level runs | every run passes | 12 of 12 on RTL, synthesized and final netlists | |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the survivors change no output | |
| RTL against netlist | proved equal | every output, register, clock, reset and macro input proved | one point on random runs |
| SLVT share | at most 35% | 13 of 46,911 cells | 12 |
| Signal layers | M1 to M7 | M1 to M7, 249.7 mm of wire | 250.7 mm |
| Routing and DRC | no marker | 0 router markers, 0 deck markers in the rules judged (42 of 208 windows; 22,110 markers of 17 rules that stock blocks break too are not judged); LVS clean | |
| Static IR drop | 3% per rail | 0.85% VDD, 0.88% VSS at 48.6 mW | 1.28%, 1.38% |
| Clock, port registers, slew | port registers within 5% of the period, 60 ps slew | mean arrival 248.4 ps at SS, spread 42.9 ps; port registers within 11.5 ps of the mean; 33.4 ps slew at TT | 329.7, 59.6, 20.3 and 56.6 ps |
| Hold buffers | | 1,061 `HB4xp67` in the final netlist | 3,072 before its ECO |
| Scan | full scan, 8 chains | 6,788 SDFH flops in chains of 848 or 849, each flushed in simulation; 72 spare flops outside the chains | 6,789 |

## Open items and weaknesses

Nothing is open in `signoff/pending`. The following stand beside the
sign-off:

- Setup at SS is +6.8 ps, on the result unit's residual update
  (`u_result.residual_state[1]_reg` to `u_result.fold_sum[42]_reg`),
  against +18.0 ps on route-02. The same path lost the margin in
  route-03, after the tree changes; it was not repaired further.
- Hold at FF is +3.3 ps, into a macro's write-data pin, a figure that
  rests on the macro's typical-only timing model.
- The worst input slew is 283.7 ps of the 320 ps limit at SS, on the
  enable pin of a split sequencer clock gate, whose enable net now
  drives five gates.
- Fences for the units in their planned bands could not be legalized
  (run place-08), so placement stays free and the specification
  describes where it puts each unit; the floorplan check holds each
  unit's centroid to its band.
- In shift mode the hand-off SDCs refer their port delays to another
  register than the sign-off does (2.9 ps earlier at SS), and with them
  the scan ports read more hold slack than at sign-off, 20.7 ps more at
  `scan_in` and 49.2 ps more at `scan_out` at SS. The cause of the
  larger part was not found; the integration notes tell the top to take
  the smaller of the two slacks. The views check compares the hand-off
  SDCs with the sign-off's SDCs read in OpenROAD, where they agree
  within 0.01 ps, so it does not see this.
- Spare cells are placed in empty sites after placement, but the later
  legalizations moved 77 of the 506 by up to 2.4 um.
- The abstract LEF obstructs the whole block on every layer, so a top
  router's access to the M9 supply pins is not checked. The Liberty
  views list VDD and VSS as plain pins and give the cell area, not the
  outline. No scan-chain description beyond the netlist is handed off.
- The macros are clocked 11.9 to 15.5 ps after the register mean at SS
  (own clock check), through their own leaf buffers, and the 51 clock
  gates 74.6 to 115.5 ps ahead of it.
- The detailed route stage reports its router markers without failing
  on them (0 in every run so far); the ECO stage now fails on any.
- The sign-off's drc judged 42 of the die's 208 windows, as it draws
  them.
- Three mutant survivors remain, each shown to change nothing at the
  ports; the testbench README gives the reasons.
- The scan check flushes patterns at logic level without delays; shift
  timing is left to the sign-off's `shift` mode, and capture is not
  simulated.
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
signoff/cumbia_pre.toml` whole (both modes, SS, TT and FF), then the
project's own checks and the hand-off views. `make release` runs the
same with `--record`, then `signoff run --release` against that record
in `build/signoff/release`. The RTL is frozen at commit a822eea
(specification, section 15). The own checks are:

| Target | Checks | Result on route-05 |
|---|---|---|
| `check-scan` | Flushes patterns through every chain of the final netlist in Icarus | 8 chains, 6,788 of 6,788 flops, no mismatch; 72 spare flops outside the chains |
| `check-reset-x` | No control output is unknown after reset, in four-state simulation | pass, 897 cycles |
| `check-floorplan` | Utilization, outline ratio, pin sides, macro orientations, unit centroids in their bands, SLVT share, scan flops | pass |
| `check-clocks` | Clock arrivals at registers, macros, clock gates and port registers, a session per corner | pass at SS, TT and FF |
| `report-stall` | The `stall_broadcast` path group at SS and FF | worst paths in `runs/stall_broadcast-route-05.txt` |

`make own-faults` runs each own check on a planted bad input, where it
must fail (run checks-04). `make handoff` writes the abstract LEF, a
late and an early Liberty view for each corner, the netlist, SPEF, GDS
and resolved SDCs for each mode and corner with a manifest under
`build/flow/views/`, and compares the views and SDCs with flat timing.
The integration notes (`doc/integration.rst`) state what the block
assumes of its neighbours and what each view was checked against.

## Other targets

| Target | Does |
|---|---|
| `make synth floorplan pdn place gates spares tree scan cts global-route route eco finish gds` | Flow stages, one database each under `build/flow/` |
| `make spef` | Extracts the final database as the sign-off does |
| `make bench` | The twelve bench runs locally with Verilator |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from a database (`PICTURE_ODB`), fill and taps left out |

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

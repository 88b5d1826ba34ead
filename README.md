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

![Cells of the routed run route-02 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey](doc/layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure. The figures come from `make signoff` on commit 2eeb78d
(run route-02, RTL frozen at commit a822eea), whose whole sign-off run
with `--record` (run signoff-03) ends in **SIGNOFF PASS** with 28 checks
passed and `signoff/pending` empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | +18.0 ps at SS, +125.5 at TT, +175.4 at FF | signoff-03 |
| Hold, func and shift, 8 ps uncertainty | slack >= 0 | +2.4 ps at SS, +7.4 at TT, +2.7 at FF | signoff-03 |
| Setup, shift, 10 ns | slack >= 0 | +6.77 ns at SS | signoff-03 |
| Placed cells | about 48,000 | 43,859 synthesized, 44,364 placed, 48,537 routed (plus 2,732 taps) | route-02 |
| Macros | 4 to 8 `fakeram_256x64` | 4 (`LANES` = 2) | route-02 |
| Outline | 1.25 : 1 | die 150.552 x 120.420 um (1.2502), 18,129.5 um2 | route-02 |
| Utilization | 54% at the start | 54.0% sized, 59.1% placed, 62.3% routed | route-02, signoff-03 |
| Cycles per transform | at most 5,800 | 5,457 (5,412 at the ports) | signoff-03 bench |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | signoff-03 bench |
| Bench, gate-level runs | every run passes | 12 of 12 on RTL, synthesized and final netlists | signoff-03 |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | signoff-03 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the survivors change no output | signoff-03 |
| RTL against netlist | proved equal | every register, clock, reset and macro input; one point on 64 random runs | signoff-03 |
| SLVT share | at most 35% | 12 of 48,537 cells | route-02 |
| Signal layers | M1 to M7 | M1 to M7 (M7 60 um), 250.7 mm of wire | signoff-03 |
| Routing and DRC | no marker | 0 router and 0 deck markers; LVS clean | signoff-03 |
| Static IR drop | 3% per rail | 1.28% VDD, 1.38% VSS at 48.5 mW | signoff-03 |
| Clock skew, port registers, clock slew | 5% of the period, 60 ps slew | 59.6 ps skew, port registers within 20.3 ps of the mean, 56.6 ps slew | signoff-03 |
| Scan | full scan, 8 chains | 6,789 SDFH flops in chains of 848 to 850, each flushed in simulation | route-02, own check |

## Open items and weaknesses

Nothing is open in `signoff/pending`. The following stand beside the
sign-off:

- Since signoff-03 the clk pin is modelled as driven by a BUFx8, a
  leaf of the top's clock tree, in place of the BUFx2 of the other
  inputs. On the route-02 layout only the sign-off's timing and sdc
  groups were run with it: setup +18.0 ps and hold +5.4 ps at the worst
  corner. The whole sign-off has not been run again.

- Hold slack is thin: +2.4 ps at SS on an input port path
  (`acq_data[12]`). The flow's ECO times port paths with the register
  nearest the mean at all three corners, and the sign-off with one for
  each corner, so the ECO keeps an 8 ps hold margin (run eco-01).
- Clock slew at TT is 56.6 ps against the 60 ps limit.
- Each corner now has an early timing view beside the late one (read
  with `read_liberty -min`), and hand-off SDCs per mode and corner with
  every value written in. On route-02 the views matched flat timing
  within 0.4 ps in setup and hold for every port group, and the
  hand-off SDCs matched the sign-off's within 0.01 ps. The views were
  not yet rebuilt through `make signoff`.
- One compare point of the RTL comparison,
  `u_sequencer.first_position[9]`, rests on 64 random runs of 20,000
  cycles, not on a proof.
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

It builds everything from RTL to GDS, runs `signoff run
signoff/cumbia_pre.toml` whole (both modes, SS, TT and FF), then the
project's own checks and the hand-off views. The RTL is frozen at
commit a822eea (specification, section 15). The own checks are:

| Target | Checks | Result on route-02 |
|---|---|---|
| `check-scan` | Flushes patterns through every chain of the final netlist in Icarus | 8 chains, 6,789 of 6,789 flops, no mismatch |
| `check-reset-x` | No control output is unknown after reset, in four-state simulation | pass |
| `check-floorplan` | Utilization, outline ratio, pin sides, macro orientations, SLVT share, scan flops | pass |
| `check-clocks` | Clock arrivals at registers, macros, clock gates and port registers, a session per corner | pass at SS, TT and FF |
| `report-stall` | The `stall_broadcast` path group at SS and FF | worst paths in `runs/stall_broadcast-route-02.txt` |

`make own-faults` runs each own check on a planted bad input, where it
must fail (run checks-03). `make handoff` writes the abstract LEF, a
Liberty view for each corner, the netlist, SPEF, GDS and SDCs with a
manifest under `build/flow/views/`, and compares the views with flat
timing.

## Other targets

| Target | Does |
|---|---|
| `make synth floorplan pdn place tree scan cts global-route route eco finish gds` | Flow stages, one database each under `build/flow/` |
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

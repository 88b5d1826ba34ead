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

![Placed cells by unit: lanes 0 and 1 blue, sequencer red, configuration orange, result unit green; macros grey](doc/layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. The figures come from commit
201ce7d (RTL, bench, constraints and flow through placement). Nothing
after placement has been run yet, so the block is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 at sign-off | -36.5 ps WNS, -160.5 ps TNS after placement, before timing repair | place-03 |
| Hold at FF, 8 ps uncertainty | slack >= 0 at sign-off | -25.9 ps after placement, before hold repair | place-03 |
| Placed cells | about 48,000 | 45,522 (plus 2,734 taps) at `LANES` = 2 | place-03 |
| Macros | 4 to 8 `fakeram_256x64` | 4 | place-03 |
| Outline | 1.25 : 1 | die 150.876 x 120.690 um (1.2501) | place-03 |
| Utilization | 54% at the start | 54.0% sized, 59.1% after placement | place-03 |
| Cycles per transform | at most 5,800 | 5,457 | bench run 1 (workload) |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | bench |
| Bench | every run passes | 12 of 12 | `signoff --only bench` |
| Line and branch coverage | 90% | passes | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | passes, 6 survivors listed below | `signoff --only mutants` |
| SLVT share | at most 35% | 0% (no SLVT used yet) | place-03 |
| Signal layers | M1 to M7 | set in the flow; nothing routed yet | - |
| Static IR drop | 3% per rail | not run yet | - |
| Scan | full scan, 8 chains | all 6,798 flops are SDFH; chains not stitched yet | place-03 |

## Closed and open

Closed: the specification, interface and review table; the bit-exact
model with its tests (taps against a direct least-squares solve,
crosstalk with and without aggressors); the full RTL; the self-checking
testbench with twelve runs; the constraints for `func`, `shift` and the
flow; the flow through placement with its CI gate and floorplan check,
each seen to fail on planted faults (run checks-01).

Open:

- Timing: the placed design misses by 36.5 ps in the `stall_broadcast`
  group, where one bit of a lane's broadcast command selects a butterfly
  operand on about 50 loads ahead of a 32-bit sum (run place-03). No
  timing or hold repair has been run.
- Scan stitching, clock tree, routing, fill, GDS and every sign-off
  check after placement have not been run.
- Mutant survivors (see `tb/pending` for the list): a long counter
  (the completed-record count needs 128 records, about 15 s of
  simulation), the transform cycle count, whose low bits are not
  visible at the ports, three mutants in the scaler's Booth digit
  decode and one clock-gate enable of the victim-fit coefficients. The
  last four are not analysed yet; they may change nothing at the
  outputs. The bars pass with them.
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
Verilator, Python 3 with NumPy, the KLayout Python module (for the
layout picture) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Other targets

| Target | Does |
|---|---|
| `make synth floorplan pdn place` | Flow stages, one database each under `build/flow/` |
| `make bench` | The twelve bench runs locally with Verilator |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from the placed database |

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, its run list and pending list |
| `model/` | Reference model, its tests and the vector generator |
| `tests/cases/` | Generated vectors |
| `constraints/` | SDC files by clock and interface, and one per mode |
| `flow/` | Flow stages (Tcl and OpenDB Python) |
| `checks/` | The project's own CI checks and their planted faults |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, microarchitecture, review table |
| `runs/` | Run table and records |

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

![Placed cells of run place-04 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey](doc/layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. The figures come from the
RTL and flow of commit a822eea and the bench of the commit after it. Nothing
after placement has been run yet, so the block is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 at sign-off | 0.0 ps WNS, 0 TNS after placement, before timing repair and clock tree | place-04 |
| Hold at FF, 8 ps uncertainty | slack >= 0 at sign-off | -25.7 ps after placement, before hold repair | place-04 |
| Placed cells | about 48,000 | 45,150 (plus 2,732 taps) at `LANES` = 2 | place-04 |
| Macros | 4 to 8 `fakeram_256x64` | 4 | place-04 |
| Outline | 1.25 : 1 | die 150.552 x 120.420 um (1.2502) | place-04 |
| Utilization | 54% at the start | 54.0% sized, 59.1% after placement | place-04 |
| Cycles per transform | at most 5,800 | 5,457 | bench run 1 (workload) |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | bench |
| Bench | every run passes | 12 of 12 | `signoff --only bench` |
| Line and branch coverage | 90% | passes | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the 3 survivors change no output | `signoff --only mutants` |
| SLVT share | at most 35% | 0% (no SLVT used yet) | place-04 |
| Signal layers | M1 to M7 | set in the flow; nothing routed yet | - |
| Static IR drop | 3% per rail | not run yet | - |
| Scan | full scan, 8 chains | every flop is an SDFH scan flop; chains not stitched yet | place-04 |

## Closed and open

Closed: the specification, interface and review table; the bit-exact
model with its tests (taps against a direct least-squares solve,
crosstalk with and without aggressors); the full RTL; the self-checking
testbench with twelve runs; the constraints for `func`, `shift` and the
flow; the flow through placement with its CI gate and floorplan check,
each seen to fail on planted faults (run checks-01).

Open:

- Timing: the placed design meets 888.8 ps at SS with no margin (the
  worst path runs through the victim-fit coefficient rounding, run
  place-04), before the clock tree and any timing or hold repair.
- Scan stitching, clock tree, routing, fill, GDS and every sign-off
  check after placement have not been run.
- Three mutant survivors remain, each shown to change nothing at the
  ports (two Booth digit decodes of the scaler and one clock-gate
  enable of the victim-fit coefficients); the testbench README gives
  the reasons and the counter bits that no run of the time budget
  reaches.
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

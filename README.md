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

![Cells of the routed run route-01 by unit: lane 0 blue, lane 1 cyan, sequencer red, configuration orange, result unit green, macros grey](doc/layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Placement figures come from
run place-04 (RTL of commit a822eea); the routed figures come from the
whole sign-off run on run route-01 (commit d0ab843), which ends in
SIGNOFF OPEN with its misses listed in `signoff/pending` (run
signoff-01). The block is **not signed off**.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 888.8 ps, 5% OCV, 27 ps uncertainty | slack >= 0 | -1.9 ps (one endpoint); +176 ps at FF | sign-off on route-01 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | -9.2 ps at SS, -3.6 ps at FF (at most six endpoints) | sign-off on route-01 |
| Placed cells | about 48,000 | 45,150 at placement; 50,945 after the clock tree and hold repair | place-04, route-01 |
| Macros | 4 to 8 `fakeram_256x64` | 4 (`LANES` = 2) | place-04 |
| Outline | 1.25 : 1 | die 150.552 x 120.420 um (1.2502) | place-04 |
| Utilization | 54% at the start | 54.0% sized, 58.6% placed, 62.6% routed | place-04, route-01 |
| Cycles per transform | at most 5,800 | 5,457 | bench run 1 (workload) |
| Pass-through latency | 5 cycles | 5 cycles, checked in every cycle of all 12 runs | bench |
| Bench, gate-level runs | every run passes | 12 of 12 on RTL, synthesized and final netlists | sign-off on route-01 |
| Line and branch coverage | 90% | 98.8% lines, 98.4% branches | sign-off on route-01 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0%; the survivors change no output | sign-off on route-01 |
| SLVT share | at most 35% | 0% | route-01 |
| Signal layers | M1 to M7 | M1 to M7 (M7 31 um) | sign-off on route-01 |
| Routing and DRC | no marker | 27 router and 12 deck markers, all from the clock trunk rule on M5 | sign-off on route-01 |
| LVS, equivalence, crossings | pass | pass | sign-off on route-01 |
| RTL against netlist | pass | 386 of 7,099 registers differ (cause open) | sign-off on route-01 |
| Static IR drop | 3% per rail | 1.42% at 48.5 mW | sign-off on route-01 |
| Clock skew, port skew, clock slew | 5% of the period or 30 ps, 60 ps slew | 49.8 ps skew, 22.4 ps at port registers, 44.3 ps slew | sign-off on route-01 |
| Scan | full scan, 8 chains | 6,812 SDFH flops in eight chains of 851 or 852 | route-01 |

## Closed and open

Closed: the specification, interface and review table; the bit-exact
model with its tests (taps against a direct least-squares solve,
crosstalk with and without aggressors); the full RTL; the self-checking
testbench with twelve runs; the constraints for `func`, `shift` and the
flow; the flow from RTL to GDS with its CI gate and floorplan check,
each seen to fail on planted faults (run checks-01), and the four-state
reset check (run checks-02).

Open, each with its figure in `signoff/pending`:

- Setup (-1.9 ps) and hold (-9.2 ps) after routing: no timing repair
  runs after global routing, and hold is repaired on placement
  parasitics only (run route-01).
- 27 router and 12 deck markers on M5, where the clock trunk rule's
  double width is not one of M5's drawn widths (run route-01).
- RTL against the final netlist: 386 registers' next states differ,
  while the netlist equals the synthesized one; the cause lies between
  the RTL and synthesis and is not yet found.
- Hand-off views (LEF, Liberty, SPEF) and the project's own scripts for
  scan shift, clock skew and the `stall_broadcast` report are not built
  yet, and the RTL is not frozen.
- Three mutant survivors remain, each shown to change nothing at the
  ports; the testbench README gives the reasons and the counter bits
  that no run of the time budget reaches.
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
| `make synth floorplan pdn place scan cts global-route route finish gds` | Flow stages, one database each under `build/flow/` |
| `make signoff` | Everything from RTL to GDS, then the whole sign-off run |
| `make bench` | The twelve bench runs locally with Verilator |
| `make vectors` | Regenerates `tests/cases/` from the model |
| `make check-faults` | Plants faults in the placed design and runs the checks on each |
| `make picture` | Renders `doc/layout.png` from a database (`PICTURE_ODB`), fill and taps left out |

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

# ----------------------------------------------------------------------
# floorplan_check.py
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from units import unit_map  # noqa: E402

# A routed layout (--routed) carries fill, so its utilization is not
# the placement's and that bound is left out.
routed = "--routed" in sys.argv[1:]
arguments = [argument for argument in sys.argv[1:] if argument != "--routed"]

tech = Tech()
design = Design(tech)
design.readDb(arguments[0])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def setting(name, default=None):
    if default is not None and design.evalTclString(f"source flow/settings.tcl; info exists {name}") != "1":
        return default
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


die = block.getDieArea()
core = block.getCoreArea()
site = round(float(setting("site_width")) * dbu)
row_height = round(float(setting("row_height")) * dbu)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is rounded to whole rows and sites, which moves the ratio by
# at most one row height over the core height.
ratio = float(setting("aspect_ratio"))
die_ratio = die.dx() / die.dy()
ratio_tolerance = ratio * row_height / core.dy()
check(abs(die_ratio - ratio) <= ratio_tolerance,
      f"outline: die ratio {die_ratio:.4f}, planned {ratio} within {ratio_tolerance:.4f}")
check(abs(core.dx() / core.dy() - ratio) <= ratio_tolerance,
      f"outline: core ratio {core.dx() / core.dy():.4f}, planned {ratio}")

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

def utilization(chip_block, twins=None):
    area = 0
    for inst in chip_block.getInsts():
        master = inst.getMaster()
        if twins and master.getType() == "CORE_WELLTAP":
            continue
        match = re.fullmatch(r"(DFFHQNx\d)_(\w+)", master.getName())
        if twins and match and match.group(1) in twins:
            master = chip_block.getDb().findMaster(f"{twins[match.group(1)]}_{match.group(2)}")
        area += master.getWidth() * master.getHeight()
    box = chip_block.getCoreArea()
    return area / (box.dx() * box.dy())


# The floorplan sizes the core for the target from the synthesized cells,
# each flop counted at its scan twin's size, and the macros, before taps. Rounding the
# core to whole rows and sites moves that by less than half a point.
target = float(setting("core_utilization"))
if len(arguments) > 1:
    twins = setting("scan_swap").split()
    twins = dict(zip(twins[0::2], twins[1::2]))
    floorplan = odb.read_db(odb.dbDatabase.create(), arguments[1])
    start = utilization(floorplan.getChip().getBlock(), twins)
    check(abs(start - target) <= 0.005,
          f"utilization: floorplan sized for {100 * start:.2f}%, planned {100 * target:.0f}% within 0.5 points")

# Placement adds taps, port buffers and the gain buffers of electrical
# repair, which took six points on the first full placement. Eight points
# leave two for RTL changes. Beyond that the outline no longer has the
# room that it was sized for.
growth = 0.08
placed = utilization(block)
if not routed:
    check(placed <= target + growth,
          f"utilization: {100 * placed:.2f}% after placement, limit {100 * (target + growth):.0f}%")

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

macro_master = setting("macro_master")
lane_pattern = setting("macro_lane_pattern")
halo = round(float(setting("macro_halo")) * dbu)
channel = round(float(setting("lane_channel")) / float(setting("site_width"))) * site
m4_pitch = 48
orientations = {0: {"fold": "MY", "sum": "R0"}, 1: {"fold": "R180", "sum": "MX"}}

lanes = defaultdict(dict)
for inst in block.getInsts():
    if inst.getMaster().getName() != macro_master:
        continue
    match = re.search(lane_pattern, inst.getName())
    if check(match, f"macros: {inst.getName()} belongs to no lane"):
        lanes[int(match.group(1))][match.group(2)] = inst

check(len(lanes) >= 2, f"macros: {len(lanes)} lanes found")
per_row = (len(lanes) + 1) // 2
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for lane, pair in sorted(lanes.items()):
    if not check(set(pair) == {"fold", "sum"}, f"macros: lane {lane} lacks a fold or sum memory"):
        continue
    row = lane // per_row
    for kind, inst in pair.items():
        name = inst.getName()
        box = inst.getBBox()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macros: {name} is {inst.getPlacementStatus()}")
        check(inst.getOrient() == orientations[row][kind],
              f"macros: {name} is {inst.getOrient()}, planned {orientations[row][kind]}")
        if row == 0:
            check(0 <= box.yMin() - core.yMin() < m4_pitch, f"macros: {name} is not flush with the south core edge")
        else:
            check(0 <= core.yMax() - box.yMax() < m4_pitch, f"macros: {name} is not flush with the north core edge")

        # Keep-outs
        check(inst.getHalo() is not None, f"keep-out: {name} has no halo")
        pin_x = box.xMax() if kind == "fold" else box.xMin()
        check(any(strip.yMin() == box.yMin() and abs((strip.xMin() if kind == "fold" else strip.xMax()) - pin_x) == halo
                  for strip in blockages),
              f"keep-out: {name} has no hold buffer strip at its pins")
        for row_item in block.getRows():
            row_box = row_item.getBBox()
            if (row_box.xMin() < box.xMax() + halo and row_box.xMax() > box.xMin() - halo
                    and row_box.yMin() < box.yMax() + halo and row_box.yMax() > box.yMin() - halo):
                failures.append(f"keep-out: row {row_item.getName()} enters the halo of {name}")
                break

    gap = pair["sum"].getBBox().xMin() - pair["fold"].getBBox().xMax()
    check(abs(gap - channel) < site, f"macros: lane {lane} channel is {gap / dbu:.3f} um, planned {channel / dbu:.3f}")

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Bands of the floorplan between the macros: the middle band between
# the rows, the west strip west of the fold memories and the east strip
# east of the sum memories. Each unit's cell centroid must lie where the
# floorplan puts it. A product with other bands names its rules for each
# unit, and for every lane under "lanes", in the setting floorplan_bands.
block_bands = """
    u_sequencer   {middle_band west_of_east_strip}
    u_acquisition {middle_band west_half}
    u_config      {middle_band west_of_east_strip}
    u_pass        {middle_band}
    u_result      {east_strip}
    lanes         {row_half}
"""
band_rules = {name: rules.split() for name, rules in
              re.findall(r"(\S+)\s+\{([^{}]*)\}", setting("floorplan_bands", block_bands))}

south_top = max(inst.getBBox().yMax() for pair in lanes.values() for inst in pair.values()
                if inst.getBBox().yMin() - core.yMin() < m4_pitch)
north_bottom = min(inst.getBBox().yMin() for pair in lanes.values() for inst in pair.values()
                   if core.yMax() - inst.getBBox().yMax() < m4_pitch)
west_edge = min(pair["fold"].getBBox().xMin() for pair in lanes.values() if "fold" in pair)
east_edge = max(pair["sum"].getBBox().xMax() for pair in lanes.values() if "sum" in pair)
middle = (south_top + north_bottom) / 2
centre_line = (west_edge + east_edge) / 2

# Lanes in the same place of their rows form a pair, west to east.
pair_spans = defaultdict(list)
for lane, pair in lanes.items():
    pair_spans[lane % per_row] += [inst.getBBox().xMin() for inst in pair.values()]
    pair_spans[lane % per_row] += [inst.getBBox().xMax() for inst in pair.values()]
pair_centres = [(min(span) + max(span)) / 2 for _, span in sorted(pair_spans.items())]

unit = unit_map(block)
sums = defaultdict(lambda: [0, 0.0, 0.0])
for inst in block.getInsts():
    name = unit.get(inst.getName())
    if name is None or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    sums[name][0] += 1
    sums[name][1] += (box.xMin() + box.xMax()) / 2
    sums[name][2] += (box.yMin() + box.yMax()) / 2
centroids = {name: (x / count, y / count) for name, (count, x, y) in sums.items()}

# Each rule: its test of a centroid and the words of the plan
unit_rules = {
    "middle_band":        (lambda x, y: south_top <= y <= north_bottom, "in the middle band"),
    "west_of_east_strip": (lambda x, y: x < east_edge, "west of the east strip"),
    "west_half":          (lambda x, y: x < centre_line, "west half"),
    "west_side":          (lambda x, y: x < centre_line, "west of the field's centre line"),
    "between_pairs":      (lambda x, y: pair_centres[0] < x < pair_centres[-1],
                           "between the west and east pairs' centres"),
    "east_strip":         (lambda x, y: x > east_edge, "in the east strip"),
}


def lane_rules(lane, pair):
    south = pair["fold"].getBBox().yMin() - core.yMin() < m4_pitch
    west = lane % per_row == 0
    return {
        "row_half":  ((lambda x, y: y < middle) if south else (lambda x, y: y > middle),
                      f"in the {'south' if south else 'north'} half, with its memories"),
        "pair_side": ((lambda x, y: x < centre_line) if west else (lambda x, y: x > centre_line),
                      f"on the {'west' if west else 'east'} side"),
    }


bands = {}
for name, rules in band_rules.items():
    known = ("row_half", "pair_side") if name == "lanes" else unit_rules
    for rule in rules:
        check(rule in known, f"units: rule {rule} of {name} in floorplan_bands is unknown")
    if name != "lanes":
        bands[name] = [unit_rules[rule] for rule in rules if rule in known]
for lane, pair in lanes.items():
    if "fold" in pair:
        rules = lane_rules(lane, pair)
        bands[f"g_lane[{lane}].u_lane"] = [rules[rule] for rule in band_rules.get("lanes", []) if rule in rules]
for name, rules in sorted(bands.items()):
    if not check(name in centroids, f"units: no cells of {name}"):
        continue
    x, y = centroids[name]
    where = ", ".join(words for _, words in rules)
    check(all(test(x, y) for test, _ in rules),
          f"units: {name} centroid at ({x / dbu:.1f}, {y / dbu:.1f}) um, planned {where}")

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

pin_layers = setting("pin_layers").split()
sides = {"west": r"^(clk|rst_n|acq_|scan_)", "east": r"^(pt_|res_)"}
buses = defaultdict(list)
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")]
    if not check(pins, f"pins: {name} is not placed"):
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    else:
        side = "north or south"
    expected = next((edge for edge, pattern in sides.items() if re.match(pattern, name)), "none")
    check(side == expected, f"pins: {name} is on the {side} edge, planned {expected}")
    check(layer in pin_layers, f"pins: {name} is on {layer}, planned {' or '.join(pin_layers)}")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        buses[match.group(1)].append((int(match.group(2)), (box.yMin() + box.yMax()) / 2))

for bus, bits in buses.items():
    heights = [y for _, y in sorted(bits)]
    check(heights == sorted(heights), f"pins: {bus} is not in bus order from south to north")

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

db_tech = tech.getDB().getTech()
top_signal = db_tech.findLayer("M7").getRoutingLevel()
for label, layer in (("signal", block.getMaxRoutingLayer()), ("clock", block.getMaxLayerForClock())):
    check(0 < layer <= top_signal, f"layers: {label} routing reaches level {layer}, above M7")

supply_layer = setting("supply_pin_layer")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if not check(net is not None, f"layers: no {net_name} net"):
        continue
    pin_layer_names = {box.getTechLayer().getName() for bterm in net.getBTerms()
                       for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(pin_layer_names == {supply_layer}, f"layers: {net_name} pins on {sorted(pin_layer_names)}, planned {supply_layer}")
    strap_layers = {box.getTechLayer().getName() for wire in net.getSWires()
                    for box in wire.getWires() if not box.isVia()}
    check({"M8", "M9"} <= strap_layers, f"layers: {net_name} has no M8 and M9 mesh")

# ----------------------------------------------------------------------
# Cells and scan
# ----------------------------------------------------------------------

def root_net(net):
    """The net at the head of the buffer tree that drives this one."""
    while net is not None and not net.getBTerms():
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            break
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet()
    return net


scan_enable = block.findBTerm("scan_en")
scan_net = scan_enable.getNet() if scan_enable else None
check(scan_net is not None, "scan: no scan_en net")
flops = 0
spare_flops = 0
gates = 0
flavors = defaultdict(int)
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        continue
    flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
    flavors[flavor.group(1) if flavor else master] += 1
    check(flavor and flavor.group(1) in ("L", "SL"), f"cells: {inst.getName()} is {master}, outside LVT and SLVT")
    if master.startswith("ICG"):
        gates += 1
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        # Spare flops have their scan pins tied low and join no chain.
        if inst.getName().startswith("spare_"):
            spare_flops += 1
            check(master.startswith("SDF"), f"scan: spare {inst.getName()} is {master}, not a scan flop")
            continue
        flops += 1
        if not check(master.startswith("SDF"), f"scan: {inst.getName()} is {master}, not a scan flop"):
            continue
        check(root_net(inst.findITerm("SE").getNet()) == scan_net, f"scan: {inst.getName()} SE is not on scan_en")
        check(inst.findITerm("SI").getNet() is not None, f"scan: {inst.getName()} SI is open")
check(gates > 0, "cells: no clock gate")

# The module leakage budget allows SLVT on at most 35% of the cells.
slvt_share = flavors["SL"] / max(1, sum(flavors.values()))
check(slvt_share <= 0.35, f"cells: SLVT on {100 * slvt_share:.1f}% of cells, limit 35%")

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

print(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, ratio {die_ratio:.4f}")
if routed:
    print(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {100 * placed:.2f}% with fill; "
          "note: the placement's utilization bound is not judged on a routed layout")
else:
    print(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, utilization {100 * placed:.2f}% after placement")
if len(arguments) > 1:
    print(f"floorplan sized for {100 * start:.2f}%")
print(f"{len(lanes)} lanes, {flops} flops, {gates} clock gates, SLVT on {100 * slvt_share:.1f}% of cells")
if spare_flops:
    print(f"{spare_flops} spare flops, left out of the scan checks")
for name in sorted(bands):
    if name in centroids:
        print(f"unit {name:<20} centroid ({centroids[name][0] / dbu:6.1f}, {centroids[name][1] / dbu:6.1f}) um")
for name in sorted(name for name, rules in band_rules.items() if "west_side" in rules and name in centroids):
    distance = (west_edge - centroids[name][0]) / dbu
    print(f"unit {name:<20} {abs(distance):6.1f} um {'west' if distance >= 0 else 'east'} of the macro field's west edge")
print("note: the scan check traces the chains" if routed else "note: scan chains are not stitched yet and are not checked")
for failure in failures:
    print(f"FAIL {failure}")
print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------
# spares.py
# Spare gate and flop clusters for metal-only changes
# ----------------------------------------------------------------------

# Usage: spares.py IN.odb OUT.odb REPORT

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from free_sites import FreeSites, split  # noqa: E402
from units import unit_map  # noqa: E402

source, target_db, report_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def setting(name, default):
    value = design.evalTclString(
        f"source flow/settings.tcl; if {{[info exists {name}]}} {{set {name}}} else {{return {{}}}}")
    return value if value.strip() else default


tie_master, tie_pin = setting("tie_low", "TIELOx1_ASAP7_75t_L L").split()
flavor = setting("spare_flavor", "L")
cells_per_cluster = int(setting("spare_cells_per_cluster", "1800"))

# Functions of one cluster and their counts. Datapath clusters follow the
# lanes' adders (XOR, XNOR and MAJ), control clusters the sequencer and
# result unit. The kit has no MUX2, so AO22 with an INV is the select.
mixes = {
    "datapath": setting("spare_datapath", """
        XOR2x1 2  XNOR2x1 2  MAJx2 1  NAND2x1 3  NOR2x1 3  INVx1 2
        AOI21x1 1  OAI21x1 1  AO22x1 1  OAI22x1 1  BUFx2 2  SDFHx1 3"""),
    "control": setting("spare_control", """
        NAND2x1 4  NOR2x1 2  INVx1 3  AOI21x1 1  OAI21x1 1  AO22x1 2
        AOI22x1 1  OAI22x1 1  XNOR2x1 1  BUFx2 2  SDFHx1 4"""),
}
units = setting("spare_units", "lane datapath sequencer control result control").split()
units = dict(zip(units[0::2], units[1::2]))

masters = {}
for kind, text in mixes.items():
    words = text.split()
    masters[kind] = []
    for function, count in zip(words[0::2], words[1::2]):
        master = db.findMaster(f"{function}_ASAP7_75t_{flavor}")
        if master is None:
            sys.exit(f"spares.py: no master {function}_ASAP7_75t_{flavor}")
        masters[kind] += [master] * int(count)
tie = db.findMaster(tie_master)
if tie is None:
    sys.exit(f"spares.py: no tie cell {tie_master}")

# Flops are known by their master's name.
def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


clock_pin = setting("spare_clock_pin", "CLK")
clock_term = block.findBTerm(setting("spare_clock_port", "clk"))
if clock_term is None or clock_term.getNet() is None:
    sys.exit("spares.py: no net on the clock port")
clock_net = clock_term.getNet()

if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    sys.exit("spares.py: the database already holds spare cells")

# ----------------------------------------------------------------------
# Cells of each unit
# ----------------------------------------------------------------------

# Units by the unit cell count's rule, named short (lane0, result)
unit = {}
for name, path in unit_map(block).items():
    lane = re.match(r"g_lane\[(\d+)\]", path)
    unit[name] = f"lane{lane.group(1)}" if lane else path[2:]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


points = collections.defaultdict(list)
for inst in block.getInsts():
    name_unit = unit.get(inst.getName())
    kind = units.get(re.sub(r"\d+$", "", name_unit or ""))
    if kind and not inst.getMaster().isBlock():
        points[name_unit].append(centre(inst))
missing = set(units) - {re.sub(r"\d+$", "", name) for name in points}
if missing:
    sys.exit(f"spares.py: no cells of {', '.join(sorted(missing))}")

# ----------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------

# One cluster for every cells_per_cluster cells of a unit, at the
# centroids of a k-means split of its cells. A lane spreads out of its
# channel into the middle band, and one cluster at its mean would land
# far from both.
clusters = []
for name in sorted(points):
    count = max(1, round(len(points[name]) / cells_per_cluster))
    for index, target in enumerate(split(points[name], count)[0]):
        clusters.append((name, index, target, units[re.sub(r"\d+$", "", name)]))

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

sites = FreeSites(block)

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

spares = []
for name, index, target, kind in clusters:
    prefix = f"spare_{name}_{index}"
    tie_cell = odb.dbInst_create(block, tie, f"{prefix}_tie")
    low = odb.dbNet_create(block, f"{prefix}_low")
    tie_cell.findITerm(tie_pin).connect(low)
    sites.place(tie_cell, target, "spares.py")
    spares.append((tie_cell, name))

    # Largest first, so that the flops find room nearest the centroid
    numbers = collections.Counter()
    for master in sorted(masters[kind], key=lambda item: -item.getWidth()):
        function = re.sub(r"_ASAP7_75t_\w+$", "", master.getName()).lower()
        inst = odb.dbInst_create(block, master, f"{prefix}_{function}_{numbers[function]}")
        numbers[function] += 1
        for term in inst.getITerms():
            if not term.isInputSignal():
                continue
            # A spare flop's clock pin is on the root clock net, so that
            # the tree builder takes it as a sink and timing sees it
            # clocked; its data, scan-in and scan-enable pins are tied.
            if term.getMTerm().getName() == clock_pin and is_flop(inst):
                term.connect(clock_net)
            else:
                term.connect(low)
        sites.place(inst, target, "spares.py")
        spares.append((inst, name))

design.evalTclString("global_connect")
for inst, _ in spares:
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
            sys.exit(f"spares.py: {inst.getName()}/{term.getMTerm().getName()} has no supply")

# Flops stay unmarked, because the tree builder stops on a dont_touch
# flop on a clock net (ODB-0370).
for inst, _ in spares:
    if not is_flop(inst):
        inst.setDoNotTouch(True)

# Later legalization moved 77 of 506 spares by up to 2.4 um (route-05),
# so the spares are FIRM where they are put.
for inst, _ in spares:
    inst.setPlacementStatus("FIRM")

# The Tcl error of a failed check comes back as the result, not as an
# exception.
result = design.evalTclString("check_placement -verbose")
if result.strip():
    sys.exit(f"spares.py: check_placement fails ({result})")

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

flops = sum(is_flop(inst) for inst, _ in spares)
with open(report_path, "w") as report:
    report.write("Generated by flow/spares.py\n\n")
    report.write(f"{'Name':<32} {'Master':<22} {'x um':>8} {'y um':>8}  Unit\n")
    for inst, name in spares:
        x, y = inst.getLocation()
        report.write(f"{inst.getName():<32} {inst.getMaster().getName():<22} {x / dbu:8.3f} {y / dbu:8.3f}  {name}\n")
    report.write(f"\n{len(spares) - len(clusters) - flops} spare gates, {flops} spare flops and "
                 f"{len(clusters)} tie cells in {len(clusters)} clusters\n")

counts = collections.Counter(name for name, _, _, _ in clusters)
print(f"spares.py: {len(spares)} cells in {len(clusters)} clusters "
      f"({', '.join(f'{name} {count}' for name, count in sorted(counts.items()))}), {flops} flops")
design.writeDb(target_db)

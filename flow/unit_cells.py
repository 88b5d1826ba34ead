# ----------------------------------------------------------------------
# unit_cells.py
# Count placed cells per unit of the flat netlist
# ----------------------------------------------------------------------

import collections
import re
import sys

from openroad import Design, Tech

database, report = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Flat names keep the instance path of the RTL only on registers, so a
# register's path names its unit. Every other cell is counted with the
# unit of the registers and macros that it drives, found backwards from
# them; cells that reach only ports stay at the top level.
def unit_of_name(inst):
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", inst.getName().replace("\\", ""))
    return match.group(1) if match else None

unit = {}
queue = collections.deque()
for inst in block.getInsts():
    name_unit = unit_of_name(inst)
    if name_unit:
        unit[inst.getName()] = name_unit
        queue.append(inst)

while queue:
    inst = queue.popleft()
    for term in inst.getITerms():
        if not term.isInputSignal() or term.getNet() is None:
            continue
        for driver in term.getNet().getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if source.getName() not in unit:
                unit[source.getName()] = unit[inst.getName()]
                queue.append(source)

counts = collections.Counter()
areas = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() == "CORE_WELLTAP":
        name = "(taps)"
    else:
        name = unit.get(inst.getName(), "(top level)")
    counts[name] += 1
    areas[name] += master.getWidth() * master.getHeight() / 1e6

with open(report, "w") as file:
    file.write(f"{'Unit':<24} {'Cells':>8} {'Area um2':>10}\n")
    for name in sorted(counts):
        file.write(f"{name:<24} {counts[name]:>8} {areas[name]:>10.1f}\n")
    file.write(f"{'Total':<24} {sum(counts.values()):>8} {sum(areas.values()):>10.1f}\n")

print(open(report).read(), end="")

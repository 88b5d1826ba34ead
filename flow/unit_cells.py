# ----------------------------------------------------------------------
# unit_cells.py
# Count placed cells per unit of the flat netlist
# ----------------------------------------------------------------------

import collections
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_map  # noqa: E402

database, report = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

unit = unit_map(block)

counts = collections.Counter()
areas = collections.Counter()
places = collections.defaultdict(list)
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() == "CORE_WELLTAP":
        name = "(taps)"
    elif inst.getName().startswith("spare_"):
        name = "(spares)"
    else:
        name = unit.get(inst.getName(), "(top level)")
    counts[name] += 1
    areas[name] += master.getWidth() * master.getHeight() / 1e6
    box = inst.getBBox()
    places[name].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))

# Centroid and the span of the middle 80% of cells on each axis
def spread(values):
    values = sorted(values)
    return values[len(values) // 10], values[len(values) * 9 // 10]


with open(report, "w") as file:
    file.write(f"{'Unit':<24} {'Cells':>8} {'Area um2':>10} {'x um':>7} {'y um':>7} "
               f"{'x 10-90% um':>14} {'y 10-90% um':>14}\n")
    for name in sorted(counts):
        xs = [x for x, _ in places[name]]
        ys = [y for _, y in places[name]]
        x_low, x_high = spread(xs)
        y_low, y_high = spread(ys)
        file.write(f"{name:<24} {counts[name]:>8} {areas[name]:>10.1f} {sum(xs) / len(xs):7.1f} "
                   f"{sum(ys) / len(ys):7.1f} {x_low:6.1f}-{x_high:<7.1f} {y_low:6.1f}-{y_high:<7.1f}\n")
    file.write(f"{'Total':<24} {sum(counts.values()):>8} {sum(areas.values()):>10.1f}\n")

print(open(report).read(), end="")

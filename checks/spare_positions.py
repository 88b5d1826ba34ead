# ----------------------------------------------------------------------
# spare_positions.py
# Spare cells of the final layout against the spare report
# ----------------------------------------------------------------------

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("report")
parser.add_argument("--move", action="store_true",
                    help="move the first spare by one site before the check, as a planted fault")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
site_width = block.getRows()[0].getSite().getWidth()

ROW = re.compile(r"^(spare_\S+)\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s")

# Report rows
listed = []
with open(arguments.report) as report:
    for line in report:
        match = ROW.match(line)
        if match:
            listed.append((match.group(1), float(match.group(2)), float(match.group(3))))
if not listed:
    sys.exit(f"spare_positions.py: no spare rows in {arguments.report}\nSPARES FAIL")

if arguments.move:
    inst = block.findInst(listed[0][0])
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + site_width, y)
    inst.setPlacementStatus(status)

# Comparison
failures = []
for name, x_um, y_um in listed:
    inst = block.findInst(name)
    if inst is None:
        failures.append(f"{name}: not in the layout")
        continue
    x, y = inst.getLocation()
    offset = abs(x / dbu - x_um) + abs(y / dbu - y_um)
    if offset > 0.0005:
        failures.append(f"{name}: at ({x / dbu:.3f}, {y / dbu:.3f}) um, listed at ({x_um:.3f}, {y_um:.3f}) um")
    if inst.getPlacementStatus() != "FIRM":
        failures.append(f"{name}: {inst.getPlacementStatus()}, not FIRM")

unlisted = {inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_")}
unlisted -= {name for name, _, _ in listed}
failures.extend(f"{name}: in the layout, not in the report" for name in sorted(unlisted))

print(f"spare_positions.py: {len(listed)} spares listed, {len(failures)} differences")
for failure in failures[:20]:
    print(f"  {failure}")
print("SPARES FAIL" if failures else "SPARES PASS")
sys.exit(1 if failures else 0)

# ----------------------------------------------------------------------
# layout_boxes.py
# Dump die, macro and per-unit cell boxes as JSON
# ----------------------------------------------------------------------

import collections
import json
import re
import sys

from openroad import Design, Tech

database, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

# Units as in unit_cells.py: a register's path names its unit, and other
# cells take the unit of the registers they drive.
unit = {}
queue = collections.deque()
for inst in block.getInsts():
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", inst.getName().replace("\\", ""))
    if match:
        unit[inst.getName()] = match.group(1)
        queue.append(inst)

while queue:
    inst = queue.popleft()
    for term in inst.getITerms():
        if not term.isInputSignal() or term.getNet() is None:
            continue
        for driver in term.getNet().getITerms():
            source = driver.getInst()
            if driver.isOutputSignal() and source.getName() not in unit:
                unit[source.getName()] = unit[inst.getName()]
                queue.append(source)


def microns(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


boxes = collections.defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        boxes["macro"].append(microns(inst.getBBox()))
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
        boxes[unit.get(inst.getName(), "top")].append(microns(inst.getBBox()))

json.dump({"die": microns(block.getDieArea()), "core": microns(block.getCoreArea()), "boxes": boxes},
          open(output, "w"))

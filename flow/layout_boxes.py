# ----------------------------------------------------------------------
# layout_boxes.py
# Dump die, macro and per-unit cell boxes as JSON
# ----------------------------------------------------------------------

import collections
import json
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_map  # noqa: E402

database, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

unit = unit_map(block)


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

# ----------------------------------------------------------------------
# macros.py
# Facing-pair placement of the lane SRAM macros
# ----------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/2_1_outline.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


def microns(name):
    return round(float(setting(name)) * dbu)


# ----------------------------------------------------------------------
# Macros by lane
# ----------------------------------------------------------------------

macro_master = setting("macro_master")
lane_pattern = setting("macro_lane_pattern")
lanes = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != macro_master:
        continue
    match = re.search(lane_pattern, inst.getName())
    if not match:
        sys.exit(f"macros.py: {inst.getName()} is not a lane's fold or sum memory")
    lanes.setdefault(int(match.group(1)), {})[match.group(2)] = inst

if not lanes or any(set(pair) != {"fold", "sum"} for pair in lanes.values()):
    sys.exit(f"macros.py: every lane needs one fold and one sum memory, found {lanes}")

# ----------------------------------------------------------------------
# Field geometry
# ----------------------------------------------------------------------

core = block.getCoreArea()
site = microns("site_width")
halo = microns("macro_halo")
master = next(iter(lanes.values()))["fold"].getMaster()
width = master.getWidth()
height = master.getHeight()

# The lanes are split between the south and north rows, two to a row at
# LANES = 4 and one at LANES = 2.
per_row = (len(lanes) + 1) // 2
channel = round(microns("lane_channel") / site) * site
lane_width = 2 * width + channel
lane_gap = 2 * halo
field_width = per_row * lane_width + (per_row - 1) * lane_gap
field_x = core.xMin() + (core.dx() - field_width) // 2 // site * site

# Every macro pin is on M4, so each origin is moved off the core edge by
# less than one M4 pitch until the pins sit on M4 tracks.
m4_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
track_origin = m4_grid.getGridY()[0]
track_pitch = m4_grid.getGridY()[1] - track_origin
pin_box = next(pin for pin in master.findMTerm("addr_in[0]").getMPins()).getGeometry()[0]
pin_center = (pin_box.yMin() + pin_box.yMax()) // 2


def on_track(y, flipped, upward):
    center = y + (height - pin_center if flipped else pin_center)
    offset = (center - track_origin) % track_pitch
    if offset == 0:
        return y
    return y + (track_pitch - offset if upward else -offset)


# South row faces its pins north, north row is flipped to face them south.
# In each lane the fold memory is mirrored so that its pins face east,
# into the lane channel, and the sum memory keeps its pins on the west.
rows = {
    0: {"y": on_track(core.yMin(), False, True), "fold": "MY", "sum": "R0"},
    1: {"y": on_track(core.yMax() - height, True, False), "fold": "R180", "sum": "MX"},
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

strip = microns("hold_strip")
density = float(setting("hold_density"))
for lane, pair in sorted(lanes.items()):
    row = rows[lane // per_row]
    lane_x = field_x + (lane % per_row) * (lane_width + lane_gap)
    spots = {"fold": lane_x, "sum": lane_x + width + channel}
    for kind, inst in pair.items():
        inst.setOrient(row[kind])
        inst.setLocation(spots[kind], row["y"])
        inst.setPlacementStatus("FIRM")
        inst.setHalo(halo, halo, halo, halo, False)

        # Room for hold buffers at the pins. The strip is soft, so only
        # global placement keeps its density down and the legalizer and
        # later repairs may still use it.
        box = inst.getBBox()
        if kind == "fold":
            x1 = box.xMax() + halo
        else:
            x1 = box.xMin() - halo - strip
        blockage = odb.dbBlockage_create(block, x1, box.yMin(), x1 + strip, box.yMax())
        blockage.setMaxDensity(density)
        blockage.setSoft()

        print(f"{inst.getName():40s} {row[kind]:5s} "
              f"{box.xMin() / dbu:9.3f} {box.yMin() / dbu:9.3f} {box.xMax() / dbu:9.3f} {box.yMax() / dbu:9.3f}")

design.writeDb(f"{out_dir}/2_2_macros.odb")

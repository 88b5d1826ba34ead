# ----------------------------------------------------------------------
# abstract_lef.py
# Pin shapes and obstructions of the abstract
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

raw_path, out_path, depth_text, cell_name = sys.argv[1:5]

# Only the planted fault of the physical views check sets this.
fault = os.environ.get("ABSTRACT_FAULT", "")
if fault not in ("", "keepout"):
    sys.exit(f"abstract_lef.py: unknown ABSTRACT_FAULT {fault}")

units = None
size = None
uses = {}
pins = {}
signal_shapes = []
obstructions = []
lines = []
pin = None
layer = None
in_obs = False

with open(raw_path) as raw:
    for number, line in enumerate(raw, 1):
        text = line.strip()
        words = text.split()

        if in_obs:
            if text == "END":
                in_obs = False
                lines.append(("obs", None))
                lines.append(("text", line))
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                layer = words[1]
            elif len(words) == 6 and words[0] == "RECT" and words[5] == ";":
                obstructions.append((layer, [round(float(value) * units) for value in words[1:5]]))
            else:
                sys.exit(f"abstract_lef.py: {raw_path}:{number}: unexpected line in OBS: {text}")
            continue

        if pin is not None:
            if text == f"END {pin}":
                pin = None
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                layer = words[1]
            elif len(words) == 6 and words[0] == "RECT" and words[5] == ";":
                rect = [round(float(value) * units) for value in words[1:5]]
                pins.setdefault(layer, []).append(rect)
                if uses.get(pin, "SIGNAL") not in ("POWER", "GROUND"):
                    lines.append(("text", line))
                    lines.append(("pin", len(signal_shapes)))
                    signal_shapes.append((pin, layer, rect))
                    continue
            elif len(words) == 3 and words[0] == "USE" and words[2] == ";":
                uses[pin] = words[1]
            elif text not in ("PORT", "END") and words[:1] != ["DIRECTION"]:
                sys.exit(f"abstract_lef.py: {raw_path}:{number}: unexpected line in PIN {pin}: {text}")
            lines.append(("text", line))
            continue

        match = re.match(r"DATABASE MICRONS (\d+) ;", text)
        if match:
            units = int(match.group(1))
        match = re.match(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
        if match and units is not None:
            size = [round(float(value) * units) for value in match.groups()]
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            layer = None
        if text == "OBS":
            in_obs = True
            layer = None
        lines.append(("text", line))

if units is None or size is None or not signal_shapes or in_obs or pin is not None or ("obs", None) not in lines:
    sys.exit(f"abstract_lef.py: {raw_path} is not a complete abstract")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    """Overlap or a shared edge, not a corner alone"""
    dx = min(first[2], second[2]) - max(first[0], second[0])
    dy = min(first[3], second[3]) - max(first[1], second[1])
    return dx >= 0 and dy >= 0 and dx + dy > 0


def clip(rect, box):
    piece = [max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])]
    return piece if piece[0] < piece[2] and piece[1] < piece[3] else None


def across(rect, zone):
    """Inside the zone and over its whole depth"""
    axis = 0 if zone[3] - zone[1] == height else 1
    return clip(rect, zone) == rect and rect[axis] == zone[axis] and rect[axis + 2] == zone[axis + 2]


def subtract(rect, hole):
    """Pieces of rect outside hole"""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    if x1 < hx1:
        pieces.append([x1, y1, hx1, y2])
    if hx2 < x2:
        pieces.append([hx2, y1, x2, y2])
    middle_x1, middle_x2 = max(x1, hx1), min(x2, hx2)
    if y1 < hy1:
        pieces.append([middle_x1, y1, middle_x2, hy1])
    if hy2 < y2:
        pieces.append([middle_x1, hy2, middle_x2, y2])
    return pieces


def subtract_all(rects, holes):
    for hole in holes:
        rects = [piece for rect in rects for piece in (subtract(rect, hole) if overlaps(rect, hole) else [rect])]
    return rects


def lef_number(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def lef_rect(rect, indent):
    return f"{' ' * indent}RECT  {' '.join(lef_number(value) for value in rect)} ;\n"


# ----------------------------------------------------------------------
# Keep-out zones of the signal pins
# ----------------------------------------------------------------------

depth = round(float(depth_text) * units)
width, height = size


def edge_zone(name, rect, extent):
    if rect[0] == 0:
        return [0, 0, extent, height]
    if rect[2] == width:
        return [width - extent, 0, width, height]
    if rect[1] == 0:
        return [0, 0, width, extent]
    if rect[3] == height:
        return [0, height - extent, width, height]
    sys.exit(f"abstract_lef.py: pin {name} does not reach the outline")


# A pin's own wire runs straight on the pin's layer to its first via,
# 0.6 to 4.0 um from the edge (route-07), and all of it joins the pin. Cut
# at the keep-out, the rest abutted the pin as an obstruction, whose end a
# top's router took for another net's line end (LEF58 end-of-line
# keep-out) on every pin that it reached on the pin's layer.
own_wire_reach = 10 * units
zones = [edge_zone(name, rect, depth) for name, layer, rect in signal_shapes]
reaches = [edge_zone(name, rect, own_wire_reach) for name, layer, rect in signal_shapes]

# The layout's keep-out boxes are routing blockages of the block, not
# metal, and they fill the zone from the edge to the depth exactly. They
# are cut out of the merged obstructions, so that a top can reach each
# pin on its own layer and by a via from the layers beside it.
edge_zones = [zone for number, zone in enumerate(zones) if zone not in zones[:number]]
edge_reaches = [zone for number, zone in enumerate(reaches) if zone not in reaches[:number]]
keepouts = set()
near_edge = {}
for index, (layer, rect) in enumerate(obstructions):
    if any(clip(rect, zone) and across(rect, zone) for zone in edge_zones):
        keepouts.add(index)
    elif any(clip(rect, zone) for zone in edge_reaches):
        near_edge.setdefault(layer, []).append(index)


def spans(outer, inner, along):
    return outer[along] <= inner[along] and inner[along + 2] <= outer[along + 2]


# Each pin claims two boxes over it, on the layers beside its own, and two
# beside it on its own layer within their span. A pin short of its boxes
# or a box that no pin claims stops the writer, because a keep-out box
# taken for metal would close the pin's approach.
claimed = {}
for (name, layer, rect), zone in zip(signal_shapes, zones):
    along = 1 if zone[3] - zone[1] == height else 0
    boxes = [(index, *obstructions[index]) for index in keepouts if overlaps(obstructions[index][1], zone)]
    over = [index for index, box_layer, box in boxes if box_layer != layer and spans(box, rect, along)]
    beside = [index for index, box_layer, box in boxes
              if box_layer == layer and not overlaps(box, rect)
              and any(spans(obstructions[other][1], box, along) for other in over)]
    if len(over) != 2 or len(beside) != 2:
        sys.exit(f"abstract_lef.py: pin {name} has {len(over)} keep-out boxes over it and {len(beside)} beside it")
    for index in over + beside:
        if claimed.setdefault(index, name) != name:
            sys.exit(f"abstract_lef.py: one keep-out box claimed by pins {claimed[index]} and {name}")
if len(claimed) != len(keepouts):
    sys.exit(f"abstract_lef.py: {len(keepouts) - len(claimed)} keep-out boxes in front of no pin")

# ----------------------------------------------------------------------
# Own wire of each signal pin
# ----------------------------------------------------------------------

# Within the keep-out only the pin's own net lies on the pin's layer, and
# metal that touches the pin is that net. Its obstruction pieces near the
# edge are moved into the pin, so that a top's wire which ends on the pin
# does not meet them as foreign metal.
owners = {}
port_shapes = []
for (name, layer, rect), zone in zip(signal_shapes, reaches):
    candidates = [(index, clip(obstructions[index][1], zone)) for index in near_edge.get(layer, [])]
    reached = [rect]
    members = []
    grown = True
    while grown:
        grown = False
        for index, piece in candidates:
            if piece and index not in members and any(touches(piece, shape) for shape in reached):
                members.append(index)
                reached.append(piece)
                grown = True
    for index in members:
        if owners.setdefault(index, (name, zone)) != (name, zone):
            sys.exit(f"abstract_lef.py: one {layer} shape touches pins {owners[index][0]} and {name}")
    pieces = subtract_all(reached[1:], [hole for hole in pins[layer] if overlaps(hole, zone)])
    port_shapes.append([piece for number, piece in enumerate(pieces) if piece not in pieces[:number]])

# ----------------------------------------------------------------------
# Obstructions merged by layer
# ----------------------------------------------------------------------

# Each layer's obstruction is the union of the block's shapes less the
# pins of the layer, the own wire moved into the pins and the keep-out
# boxes. The M9 straps are pins, so M9 keeps no obstruction over them.
shapes = {}
holes = {}
guards = {}
boxes = {}
for index, (layer, rect) in enumerate(obstructions):
    if layer not in shapes:
        shapes[layer] = db.Region()
        holes[layer] = db.Region([db.Box(*hole) for hole in pins.get(layer, [])])
        guards[layer] = db.Region([db.Box(*hole) for hole in pins.get(layer, [])])
        boxes[layer] = db.Region()
    if index in keepouts:
        boxes[layer].insert(db.Box(*rect))
    if index in keepouts and not fault:
        holes[layer].insert(db.Box(*rect))
    else:
        shapes[layer].insert(db.Box(*rect))
    if index in owners:
        holes[layer].insert(db.Box(*clip(rect, owners[index][1])))
        guards[layer].insert(db.Box(*clip(rect, owners[index][1])))

# ----------------------------------------------------------------------
# Closing of the routing layers
# ----------------------------------------------------------------------

# Each layer is sized up by its closing, merged and sized down again, so
# that gaps narrower than twice the closing are filled. M1 to M4 become
# blobs over eight pitches, and M5 to M7, over which a top may route,
# are closed over four. The fill stays a pitch and a spacing clear of
# each signal pin's shapes, own wire and keep-out boxes, on the pin's
# layer and the layers beside it, so that a top's wire and via at the
# pin see only the block's own shapes there.
# Layer   pitch  spacing  closing (um)
rules = {
    "M1": (0.036, 0.018,   0.288),
    "M2": (0.036, 0.018,   0.288),
    "M3": (0.036, 0.018,   0.288),
    "M4": (0.048, 0.024,   0.384),
    "M5": (0.048, 0.024,   0.192),
    "M6": (0.064, 0.032,   0.256),
    "M7": (0.064, 0.032,   0.256),
}
stack = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
outline = db.Region(db.Box(0, 0, width, height))

approaches = {}
for number, (name, layer, rect) in enumerate(signal_shapes):
    footprint = db.Region(db.Box(*rect))
    # One box at a time, since KLayout can't pick an overload for an empty list
    for piece in port_shapes[number]:
        footprint.insert(db.Box(*piece))
    for index, owner in claimed.items():
        if owner == name:
            footprint.insert(db.Box(*obstructions[index][1]))
    level = stack.index(layer)
    for neighbour in stack[max(level - 1, 0):level + 2]:
        approaches.setdefault(neighbour, db.Region()).insert(footprint)

for layer, (pitch, spacing, closing) in rules.items():
    if layer not in shapes:
        continue
    grow = round(closing * units)
    fill = shapes[layer].sized(grow).sized(-grow) & outline
    if layer in approaches:
        fill -= approaches[layer].sized(round((pitch + spacing) * units))
    if not (fill & (guards[layer] + boxes[layer])).is_empty():
        sys.exit(f"abstract_lef.py: closing of {layer} covers a pin or a keep-out box")
    shapes[layer] = (fill + shapes[layer]).merged()

# Each merged polygon is cut into horizontal or into vertical slabs,
# whichever gives fewer rectangles.
slabs = (db.Polygon.PO_htrapezoids, db.Polygon.PO_vtrapezoids)
obs_lines = []
written = 0
written_layers = 0
counts = []
for layer, region in shapes.items():
    rects = []
    region = (region - holes[layer]).merged()
    if not (region & guards[layer]).is_empty() or not (fault or (region & boxes[layer]).is_empty()):
        sys.exit(f"abstract_lef.py: {layer} obstruction over a pin or a keep-out box")
    for polygon in region.each():
        pieces = [polygon] if polygon.is_box() else min((polygon.decompose_convex(slab) for slab in slabs), key=len)
        for piece in pieces:
            if not piece.is_box():
                sys.exit(f"abstract_lef.py: {layer} obstruction at {piece.bbox()} is not rectangular")
            box = piece.bbox()
            rects.append((box.bottom, box.left, box.top, box.right))
    if rects:
        obs_lines.append(f"    LAYER {layer} ;\n")
        obs_lines.extend(lef_rect([x1, y1, x2, y2], 5) for y1, x1, y2, x2 in sorted(rects))
        written += len(rects)
        written_layers += 1
        counts.append(f"{layer} {len(rects)}")

keepout_text = "with the pin keep-outs obstructed as a planted fault" if fault else "without the pin keep-outs"
with open(out_path, "w") as out:
    out.write(f"# Abstract of {cell_name}, generated from the final database by flow/views.tcl\n")
    out.write("# and flow/abstract_lef.py. Obstructions are the block's own shapes merged by layer,\n")
    out.write("# with the gaps of M1 to M7 closed clear of the pin approaches. They are\n")
    out.write(f"# cut at the pins, {keepout_text}, {lef_number(depth)} um deep. Each signal\n")
    out.write(f"# pin holds its own wire on its layer up to {lef_number(own_wire_reach)} um from the edge.\n")
    for kind, item in lines:
        if kind == "obs":
            out.writelines(obs_lines)
        elif kind == "pin":
            out.writelines(lef_rect(piece, 8) for piece in port_shapes[item])
        else:
            out.write(item)

wired = sum(1 for pieces in port_shapes if pieces)
print(f"abstract_lef.py: {len(obstructions)} obstructions merged into {written} rectangles on {written_layers} layers")
print(f"abstract_lef.py: {len(keepouts)} keep-out boxes of {len(set(claimed.values()))} signal pins "
      f"{'obstructed as a planted fault' if fault else 'cut out'}")
print(f"abstract_lef.py: own wire of {wired} of {len(signal_shapes)} signal pins, "
      f"{len(owners)} obstructions, moved into the pins as {sum(map(len, port_shapes))} shapes")
print(f"abstract_lef.py: rectangles by layer, {', '.join(counts)}")

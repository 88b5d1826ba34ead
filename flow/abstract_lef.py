# ----------------------------------------------------------------------
# abstract_lef.py
# Pin shapes and obstructions of the abstract
# ----------------------------------------------------------------------

import re
import sys

raw_path, out_path, depth_text = sys.argv[1:4]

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
                obstructions.append((layer, [round(float(value) * units) for value in words[1:5]], line))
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
# are left out, so that a top can reach each pin on its own layer and by
# a via from the layers beside it.
edge_zones = [zone for number, zone in enumerate(zones) if zone not in zones[:number]]
edge_reaches = [zone for number, zone in enumerate(reaches) if zone not in reaches[:number]]
keepouts = set()
near_edge = {}
for index, (layer, rect, line) in enumerate(obstructions):
    if any(clip(rect, zone) and across(rect, zone) for zone in edge_zones):
        keepouts.add(index)
    elif any(clip(rect, zone) for zone in edge_reaches):
        near_edge.setdefault(layer, []).append(index)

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
# Obstructions less the pins of their layer
# ----------------------------------------------------------------------

# The M9 straps are pins, and what is left of a pin's own wire beyond the
# keep-out abuts the pin, so every other obstruction that overlaps a pin
# of its layer is cut around it.
obs_lines = []
current = None
cut = 0
removed = 0
for index, (layer, rect, line) in enumerate(obstructions):
    if index in keepouts:
        continue
    pieces = [rect]
    if index in owners:
        pieces = subtract(rect, owners[index][1])
    holes = [hole for hole in pins.get(layer, []) if overlaps(rect, hole)]
    if holes:
        cut += 1
        pieces = subtract_all(pieces, holes)
    if not pieces:
        removed += 1
        continue
    if layer != current:
        obs_lines.append(f"    LAYER {layer} ;\n")
        current = layer
    if pieces == [rect]:
        obs_lines.append(line)
    else:
        obs_lines.extend(lef_rect(piece, 5) for piece in pieces)

with open(out_path, "w") as out:
    out.write("# Abstract of cumbia_pre, generated from the final database by flow/views.tcl\n")
    out.write("# and flow/abstract_lef.py. Obstructions are the block's own shapes, cut at the pins,\n")
    out.write(f"# without the pin keep-outs, {lef_number(depth)} um deep. Each signal pin holds its own\n")
    out.write(f"# wire on its layer up to {lef_number(own_wire_reach)} um from the edge.\n")
    for kind, item in lines:
        if kind == "obs":
            out.writelines(obs_lines)
        elif kind == "pin":
            out.writelines(lef_rect(piece, 8) for piece in port_shapes[item])
        else:
            out.write(item)

wired = sum(1 for shapes in port_shapes if shapes)
print(f"abstract_lef.py: {len(obstructions)} obstructions, {cut} overlap a pin, {removed} of them removed")
print(f"abstract_lef.py: {len(keepouts)} keep-out boxes left out")
print(f"abstract_lef.py: own wire of {wired} of {len(signal_shapes)} signal pins, "
      f"{len(owners)} obstructions, moved into the pins as {sum(map(len, port_shapes))} shapes")

# ----------------------------------------------------------------------
# pin_tab_wires.py
# Nets whose routed M1 crosses a sideways tab of one of their own pins
# ----------------------------------------------------------------------
#
# The router may join two access points of a pin by an M1 wire across
# the pin's own sideways M1 tab. The router takes the same-net overlap
# as legal, but the kit's deck then finds the pin's V0 under M1 that is
# wider than the cut across the wire (V0.M1.AUX.3). This lists every
# net with a routed M1 shape that overlaps an M1 pin rectangle of the
# same net that is wider than it is tall, so that the closure stage can
# route those nets again above M1.
#
# usage: openroad -python pin_tab_wires.py DB OUT

import sys

import odb


def pin_tabs(iterm):
    """M1 pin rectangles of an instance pin that are wider than tall"""
    tabs = []
    for layer, box in iterm.getGeometries():
        if layer is not None and layer.getName() == "M1" and box.dx() > box.dy():
            tabs.append(box)
    return tabs


def m1_shapes(wire):
    """Routed M1 wire segments of a net, as rectangles of the wire width"""
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            last = None
            continue
        if op not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            continue
        point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        layer = decoder.getLayer()
        if last is not None and layer is not None and layer.getName() == "M1":
            half = layer.getWidth() // 2
            (x0, y0), (x1, y1) = last, point
            shapes.append(odb.Rect(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        last = tuple(point)
    return shapes


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    names = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        wires = m1_shapes(net.getWire())
        if not wires:
            continue
        tabs = [tab for iterm in net.getITerms() for tab in pin_tabs(iterm)]
        if any(overlaps(wire, tab) for wire in wires for tab in tabs):
            names.append(net.getName())
    with open(sys.argv[2], "w") as out:
        for name in sorted(names):
            out.write(name + "\n")
    print(f"pin_tab_wires.py: {len(names)} nets cross a sideways M1 tab of their own pin")


main()

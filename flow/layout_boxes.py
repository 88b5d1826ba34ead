# ----------------------------------------------------------------------
# layout_boxes.py
# Dump die, macro and per-unit cell boxes as JSON
# ----------------------------------------------------------------------

# Usage: layout_boxes.py IN.odb OUT.json [--base BASE.odb]

import argparse
import collections
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_map  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--base", help="database before a metal-only change, to mark used spares and rerouted nets")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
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

picture = {"top": block.getName(), "die": microns(block.getDieArea()), "core": microns(block.getCoreArea()),
           "boxes": boxes}

# ----------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------

if arguments.base:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, arguments.base)
    base = base_db.getChip().getBlock()
    if base.getDbUnitsPerMicron() != scale:
        sys.exit("layout_boxes.py: the base has other database units")

    # A tie net is driven by a cell without inputs (TIEHI, TIELO).
    def on_tie(net):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return False
        return not any(term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"
                       for term in driver.getInst().getMaster().getMTerms())

    # A spare is used once an input that the base tied is tied no more,
    # or once its open output drives a net. The spare flops' clock pins
    # are on the tree in the base already.
    def used(term, old_term):
        if term.isInputSignal():
            return on_tie(old_term.getNet()) and not on_tie(term.getNet())
        if term.isOutputSignal():
            return old_term.getNet() is None and term.getNet() is not None
        return False

    used_spares = {}
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        before = base.findInst(inst.getName())
        if before is None:
            continue
        for term in inst.getITerms():
            old_term = before.findITerm(term.getMTerm().getName())
            if old_term is not None and used(term, old_term):
                used_spares[inst.getName()] = microns(inst.getBBox())
                break

    # Wire shapes of a net by layer or via name, sorted, so that two
    # databases compare whatever the order of the encoding. The path
    # iterator leaves out patches, whose offsets odb gives only in the
    # encoded data (a rectangle opcode and three operands).
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    patch_opcode = 0x0E

    def wiring(net):
        wire = net.getWire()
        if wire is None:
            return ()
        shapes = []
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    kind, name = "via", (shape.getTechVia() or shape.getVia()).getName()
                else:
                    kind, name = "segment", shape.getTechLayer().getName()
                shapes.append((kind, name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for index in range(wire.length()):
            if wire.getOpcode(index) & 0x1F == patch_opcode:
                shapes.append(("patch", "") + tuple(wire.getData(index + step) for step in range(4)))
        return tuple(sorted(shapes))

    # Rerouted nets are drawn along the centre lines of their segments.
    def lines(shapes):
        found = []
        for kind, _, x_min, y_min, x_max, y_max in shapes:
            if kind != "segment":
                continue
            if x_max - x_min >= y_max - y_min:
                middle = (y_min + y_max) / 2 / scale
                found.append([x_min / scale, middle, x_max / scale, middle])
            else:
                middle = (x_min + x_max) / 2 / scale
                found.append([middle, y_min / scale, middle, y_max / scale])
        return found

    rerouted_nets = {}
    for net in block.getNets():
        before = base.findNet(net.getName())
        shapes = wiring(net)
        if shapes != (wiring(before) if before is not None else ()):
            rerouted_nets[net.getName()] = lines(shapes)
    removed = sorted(net.getName() for net in base.getNets()
                     if block.findNet(net.getName()) is None and net.getWire() is not None)

    picture["used_spares"] = used_spares
    picture["rerouted_nets"] = rerouted_nets

    unwired = sum(not found for found in rerouted_nets.values())
    print(f"layout_boxes.py: against {arguments.base}: {len(used_spares)} used spares, "
          f"{len(rerouted_nets)} rerouted nets ({unwired} without wire), {len(removed)} routed nets removed")
    for name in sorted(used_spares):
        print(f"  used spare    {name}")
    for name in sorted(rerouted_nets):
        print(f"  rerouted net  {name}")
    for name in removed:
        print(f"  removed net   {name}")

json.dump(picture, open(arguments.output, "w"))

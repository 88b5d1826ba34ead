# ----------------------------------------------------------------------
# faults.py
# Planted faults that each check must catch
# ----------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys

FAULT_DIR = os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "faults")


# ----------------------------------------------------------------------
# Damage on the database, run inside openroad -python
# ----------------------------------------------------------------------

def damage(name, source, target):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db = tech.getDB()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())

    def north_macro(kind):
        """The fold or sum memory of the highest lane, which is in the north row."""
        lanes = [(int(re.search(r"lane\D*?(\d+)", inst.getName()).group(1)), inst)
                 for inst in macros if f"u_{kind}_ram" in inst.getName()]
        return max(lanes, key=lambda pair: pair[0])[1]

    def move(inst, x, y):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")

    if name == "macro_off_row":
        inst = north_macro("fold")
        x, y = inst.getLocation()
        move(inst, x, y - 10000)
    elif name == "macro_turned":
        inst = north_macro("sum")
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
    elif name == "pin_north":
        pin = block.findBTerm("acq_data[0]").getBPins()[0]
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        odb.dbBox_destroy(box)
        die = block.getDieArea()
        odb.dbBox_create(pin, layer, die.xMax() // 2, die.yMax() - 84, die.xMax() // 2 + 24, die.yMax())
    elif name == "plain_flop":
        odb.dbInst_create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), "fault_plain_flop")
    elif name == "route_above_m7":
        block.setMaxRoutingLayer(tech.getDB().getTech().findLayer("M9").getRoutingLevel())
    elif name == "outline_square":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.xMax()))
    elif name == "no_hold_strips":
        for blockage in list(block.getBlockages()):
            odb.dbBlockage_destroy(blockage)
    elif name == "macro_off_track":
        inst = macros[0]
        x, y = inst.getLocation()
        move(inst, x, y + 12)
    elif name == "macro_overlap":
        first, second = macros[0], macros[1]
        move(second, *first.getLocation())
    elif name == "macro_supply_open":
        macros[0].findITerm("VDD").disconnect()
    elif name == "no_m7_straps":
        for net_name in ("VDD", "VSS"):
            for wire in block.findNet(net_name).getSWires():
                for box in list(wire.getWires()):
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    else:
                        layers = {box.getTechLayer().getName()}
                    if "M7" in layers:
                        odb.dbSBox_destroy(box)
    elif name == "lane_misplaced":
        sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
        from units import unit_map
        core = block.getCoreArea()
        for inst_name, unit in unit_map(block).items():
            inst = block.findInst(inst_name)
            if unit != "g_lane[0].u_lane" or inst.getMaster().isBlock() or inst.isFixed():
                continue
            x, y = inst.getLocation()
            inst.setLocation(x, core.yMin() + core.yMax() - y - inst.getMaster().getHeight())
    else:
        sys.exit(f"faults.py: unknown fault {name}")
    design.writeDb(target)


# ----------------------------------------------------------------------
# Damage on the constraints
# ----------------------------------------------------------------------

def damaged_constraints(name, file, old, new):
    folder = os.path.join(FAULT_DIR, name, "constraints")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("constraints", folder)
    path = os.path.join(folder, file)
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        sys.exit(f"faults.py: {file} has no '{old}' to change")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return os.path.join(folder, "flow.sdc")


# ----------------------------------------------------------------------
# Faults and the check that must catch each
# ----------------------------------------------------------------------

# name, check, what is planted (odb damage or constraints edit), text the check must print
FAULTS = [
    ("macro_off_row", "floorplan", "odb", "not flush with the north core edge"),
    ("macro_turned", "floorplan", "odb", "is R0, planned MX"),
    ("pin_north", "floorplan", "odb", "acq_data[0] is on the north or south edge"),
    ("plain_flop", "floorplan", "odb", "not a scan flop"),
    ("route_above_m7", "floorplan", "odb", "signal routing reaches level 9"),
    ("outline_square", "floorplan", "odb", "outline: die ratio"),
    ("no_hold_strips", "floorplan", "odb", "has no hold buffer strip"),
    ("lane_misplaced", "floorplan", "odb", "units: g_lane[0].u_lane centroid"),
    ("unconstrained_output", "gate", ("flow.sdc", "source $constraints_dir/east_outputs.sdc\n", ""), "check_setup reports"),
    ("stem_matches_nothing", "gate", ("stall_broadcast.sdc", "{gap_freeze ready_freeze bcast_}", "{gap_freeze ready_freeze broadcast_}"), "no register matches the stem broadcast_"),
    ("port_matches_nothing", "gate", ("acquisition.sdc", "acq_data*", "acq_word*"), "port 'acq_word*' not found"),
    ("macro_off_track", "gate", "odb", "is off the M4 tracks"),
    ("macro_overlap", "gate", "odb", "overlaps"),
    ("macro_supply_open", "gate", "odb", "/VDD is not on VDD"),
    ("no_m7_straps", "gate", "odb", "check_power_grid on VDD fails"),
]


def main(placed):
    os.makedirs(FAULT_DIR, exist_ok=True)
    missed = 0
    for name, check, planted, expected in FAULTS:
        odb_path = placed
        sdc_path = "constraints/flow.sdc"
        if planted == "odb":
            odb_path = os.path.join(FAULT_DIR, f"{name}.odb")
            subprocess.run(["openroad", "-python", "-exit", __file__, "damage", name, placed, odb_path],
                           check=True, capture_output=True)
        else:
            sdc_path = damaged_constraints(name, *planted)

        if check == "floorplan":
            command = ["openroad", "-python", "-exit", "checks/floorplan_check.py", odb_path,
                       os.path.join(os.path.dirname(placed), "2_floorplan.odb")]
        else:
            command = ["openroad", "-exit", "-no_init", "-threads", "8", "checks/flow_gate.tcl"]
        result = subprocess.run(command, capture_output=True, text=True,
                                env=dict(os.environ, CHECK_ODB=odb_path, CHECK_SDC=sdc_path))
        output = result.stdout + result.stderr
        with open(os.path.join(FAULT_DIR, f"{name}.log"), "w") as handle:
            handle.write(output)

        caught = result.returncode != 0 and expected in output
        missed += not caught
        lines = [line for line in output.splitlines() if expected in line]
        print(f"{name:22s} {check:9s} {'caught' if caught else 'MISSED'}  {lines[0].strip() if lines else ''}")

    print(f"{len(FAULTS) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "damage":
        damage(*sys.argv[2:])
    elif len(sys.argv) == 2:
        sys.exit(main(sys.argv[1]))
    else:
        sys.exit("usage: faults.py PLACED_ODB")

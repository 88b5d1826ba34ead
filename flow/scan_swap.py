# ----------------------------------------------------------------------
# scan_swap.py
# Swap every DFFHQN flop for its SDFH scan twin
# ----------------------------------------------------------------------

import os
import re
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/3_pdn.odb")
block = design.getBlock()
db = tech.getDB()

twins = design.evalTclString("source flow/settings.tcl; set scan_swap").split()
twins = dict(zip(twins[0::2], twins[1::2]))

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap.py: no scan_en port")
scan_enable = scan_enable.getNet()

# The masters differ in pin count, so odb cannot swap them in place. Each
# flop is rebuilt under its own name with the same nets.
swapped = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"(DFFHQNx\d)_(ASAP7_75t_\w+)", inst.getMaster().getName())
    if not match:
        continue
    if match.group(1) not in twins:
        sys.exit(f"scan_swap.py: {inst.getName()} ({inst.getMaster().getName()}) has no scan twin")
    master = db.findMaster(f"{twins[match.group(1)]}_{match.group(2)}")

    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    if nets.get("QN") is None:
        sys.exit(f"scan_swap.py: {name} drives nothing")
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)

    # Until the chains are stitched, each SI takes its own flop's QN. That
    # keeps the one load per QN that a chain adds, with no tie net of
    # several thousand pins.
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(nets["QN"])
    swapped += 1

print(f"scan_swap.py: {swapped} flops swapped to their scan twins")
design.writeDb(f"{out_dir}/4_1_scan.odb")

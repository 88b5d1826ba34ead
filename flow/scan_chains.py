# ----------------------------------------------------------------------
# scan_chains.py
# Stitch the scan flops into eight chains by clock leaf
# ----------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

out_dir = os.environ["FLOW_OUT"]
reports = f"{out_dir}/reports"
tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/5_1_tree.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f"source flow/settings.tcl; set {name}")


chain_count = int(setting("scan_chains"))
sync_first, sync_second = setting("reset_synchronizer").split()
port_buffer, buffer_in, buffer_out = setting("pass_buffer").split()
port_buffer = db.findMaster(port_buffer)

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# Spare flops keep their tied inputs until an ECO uses them, so they
# join no chain.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
if not flops:
    sys.exit("scan_chains.py: no SDFH flop in the placed design")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# The synchronizer's first stage may drive nothing but the second, so the
# second stage follows it in the chain and leaves the sort.
first = block.findInst(sync_first)
second = block.findInst(sync_second)
if first is None or second is None:
    sys.exit(f"scan_chains.py: no reset synchronizer ({sync_first}, {sync_second})")
flops.remove(second)

# ----------------------------------------------------------------------
# Order by location and clock leaf
# ----------------------------------------------------------------------

# One band of equal flop count for each chain, south to north. A chain
# runs through the stripes of its band east and west in turn. The stripe
# count is even, so that it starts and ends near its pins on the west edge.
stripes = 4
flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))


def leaf(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Neighbours on one clock leaf see next to no skew, while a link between
# leaves can need a hold buffer. Each step takes, among the next flops of
# the stripe order, the nearest one, a flop on another leaf counting as
# that much further away.
window = 48
leaf_penalty = 10.0 * dbu


def stitch_order(band):
    order = []
    for stripe in range(stripes):
        part = band[stripe * len(band) // stripes:(stripe + 1) * len(band) // stripes]
        direction = 1 if stripe % 2 == 0 else -1
        order += sorted(part, key=lambda inst: direction * centre(inst)[0])
    chain = [order.pop(0)]
    passed = 0
    while order:
        point = centre(chain[-1])
        clock = leaf(chain[-1])
        if passed >= window:
            best = order[0]
        else:
            best = min(order[:window], key=lambda inst: distance(centre(inst), point)
                       + (leaf_penalty if leaf(inst) != clock else 0))
        passed = passed + 1 if best is not order[0] else 0
        order.remove(best)
        chain.append(best)
    return chain


# The first and last flop of a chain are port registers, which must be
# clocked within 5% of the period of the mean. A flop behind a clock gate
# is clocked early, and at four lanes three chain ends on gated lane
# registers were 45 to 48 ps ahead of the mean (run four-route-02). A
# product that sets scan_ungated_ends takes for each end the nearest
# flop on the ungated tree.
def gated(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return False
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("ICG"):
            return True
        inputs = [term for term in cell.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def ungated_ends(chain):
    for end in (0, -1):
        if not gated(chain[end]):
            continue
        point = centre(chain[end])
        candidates = [inst for inst in chain[1:-1] if not gated(inst)]
        if candidates:
            nearest = min(candidates, key=lambda inst: distance(centre(inst), point))
            chain.remove(nearest)
            chain.insert(0 if end == 0 else len(chain), nearest)
    return chain


ungated = design.evalTclString(
    "source flow/settings.tcl; expr {[info exists scan_ungated_ends] && $scan_ungated_ends}") == "1"
chains = []
for index in range(chain_count):
    band = flops[index * len(flops) // chain_count:(index + 1) * len(flops) // chain_count]
    chain = stitch_order(band)
    chains.append(ungated_ends(chain) if ungated else chain)

for chain in chains:
    if first in chain:
        chain.insert(chain.index(first) + 1, second)

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

def place_near(inst, point):
    inst.setLocation(point[0], point[1])
    inst.setPlacementStatus("PLACED")


def pin_point(bterm):
    box = bterm.getBBox()
    core = block.getCoreArea()
    return (max(box.xMin(), core.xMin()), min(max(box.yMin(), core.yMin()), core.yMax()))


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_chains.py: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


# The RTL ties every scan output low, so each tie cell is removed and
# a buffer drives the port from the chain's last flop instead.
def release_ties(net):
    for term in list(net.getITerms()):
        if term.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(term.getInst())
        else:
            sys.exit(f"scan_chains.py: {net.getName()} already has a load or driver")


# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

def output_net(flop):
    net = flop.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan")
        flop.findITerm("QN").connect(net)
    return net


report = open(f"{reports}/5_2_scan_chains.txt", "w")
report.write(f"{'Chain':6s} {'Flops':>6s} {'Leaf changes':>12s} {'Length':>10s}  First / last\n")
for index, chain in enumerate(chains):
    scan_in, in_net = port_net(f"scan_in[{index}]")
    scan_out, out_net = port_net(f"scan_out[{index}]")

    head = odb.dbInst_create(block, port_buffer, f"scan_in_buffer_{index}")
    head_net = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    head.findITerm(buffer_in).connect(in_net)
    head.findITerm(buffer_out).connect(head_net)
    place_near(head, pin_point(scan_in))

    previous = head_net
    length = 0
    last_point = pin_point(scan_in)
    for flop in chain:
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        point = centre(flop)
        length += abs(point[0] - last_point[0]) + abs(point[1] - last_point[1])
        last_point = point
        previous = output_net(flop)

    release_ties(out_net)
    tail = odb.dbInst_create(block, port_buffer, f"scan_out_buffer_{index}")
    tail.findITerm(buffer_in).connect(previous)
    tail.findITerm(buffer_out).connect(out_net)
    place_near(tail, pin_point(scan_out))
    length += abs(pin_point(scan_out)[0] - last_point[0]) + abs(pin_point(scan_out)[1] - last_point[1])

    changes = sum(leaf(a) != leaf(b) for a, b in zip(chain, chain[1:]))
    report.write(f"{index:<6d} {len(chain):6d} {changes:12d} {length / dbu:8.1f} um  "
                 f"{chain[0].getName()} / {chain[-1].getName()}\n")
report.close()

lengths = [len(chain) for chain in chains]
print(f"scan_chains.py: {sum(lengths)} flops in {chain_count} chains of {min(lengths)} to {max(lengths)}")
design.writeDb(f"{out_dir}/5_2_scan.odb")

# ----------------------------------------------------------------------
# scan_description.py
# Trace the stitched scan chains into a DEF SCANCHAINS file
# ----------------------------------------------------------------------

# Usage: scan_description.py IN.odb OUT.scandef

import os
import re
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]

# A failed run leaves no description, so that no stale one is handed off.
if os.path.exists(target):
    os.remove(target)


def fail(message):
    sys.exit(f"scan_description.py: {message}")


if not os.path.isfile(source):
    fail(f"no database {source}")
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

chain_count = int(design.evalTclString("source flow/settings.tcl; set scan_chains"))
scan_enable_port = "scan_en"

# ----------------------------------------------------------------------
# Cells on the scan path
# ----------------------------------------------------------------------

# Stage input, stage output and inversion of each cell that the walk
# knows. A lockup latch is transparent during shift, so like a buffer it
# is followed and not listed.
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
PASS_CELLS = [
    (re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+"), "buffer", "A", "Y", 0),
    (re.compile(r"INV\w*_ASAP7_75t_\w+"), "inverter", "A", "Y", 1),
    (re.compile(r"(DHL|DLL)x\d+_ASAP7_75t_\w+"), "latch", "D", "Q", 0),
]


def pass_cell(master):
    for pattern, kind, pin_in, pin_out, inverts in PASS_CELLS:
        if pattern.fullmatch(master):
            return kind, pin_in, pin_out, inverts
    return None


def is_spare(inst):
    return inst.getName().startswith("spare_")


# ----------------------------------------------------------------------
# Walk from one stage to the next
# ----------------------------------------------------------------------

# A flop's QN also feeds its functional loads, so the walk searches every
# pass cell behind a net and must find exactly one SI pin or scan_out
# port. Functional loads and ports end the search without a finding.
def next_stops(start):
    stops = []
    others = []
    queue = [(start, 0, ())]
    seen = set()
    while queue:
        net, inversions, trail = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and SCAN_OUT.fullmatch(bterm.getName()):
                stops.append(("port", bterm.getName(), inversions, trail))
            elif bterm.getIoType() == "OUTPUT":
                others.append(f"port {bterm.getName()}")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            cell = pass_cell(master)
            if pin == "SI":
                if not SCAN_FLOP.fullmatch(master):
                    fail(f"{inst.getName()} ({master}) is a scan cell that the walk does not know")
                stops.append(("flop", inst, inversions, trail))
            elif cell is not None and pin == cell[1]:
                kind, _, pin_out, inverts = cell
                out = inst.findITerm(pin_out).getNet()
                if out is not None:
                    queue.append((out, inversions + inverts, trail + (kind,)))
            else:
                others.append(f"{inst.getName()}/{pin} ({master})")
    return stops, others


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name} or no net on it")
    return bterm.getNet()


chained = {}
chains = []
for index in range(chain_count):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    net = port_net(scan_in)
    port_net(scan_out)
    flops = []
    inversions = 0
    counts = {"buffer": 0, "inverter": 0, "latch": 0}
    while True:
        where = flops[-1].getName() if flops else scan_in
        stops, others = next_stops(net)
        if not stops:
            loads = ", ".join(others[:4]) or "no load"
            fail(f"chain {index}: the path from {where} ends on {loads}, with no SI pin or scan port")
        if len(stops) > 1:
            names = ", ".join(stop[1] if stop[0] == "port" else stop[1].getName() for stop in stops[:4])
            fail(f"chain {index}: the path from {where} branches to {len(stops)} stages ({names})")
        kind, stage, count, trail = stops[0]
        inversions += count
        for cell in trail:
            counts[cell] += 1
        if kind == "port":
            if stage != scan_out:
                fail(f"chain {index}: the path from {where} ends on {stage}, not on {scan_out}")
            break
        name = stage.getName()
        if name in chained:
            if chained[name] == index:
                fail(f"chain {index}: loop back to {name} after {where}")
            fail(f"chain {index}: {name} after {where} is already on chain {chained[name]}")
        chained[name] = index
        flops.append(stage)
        inversions += 1
        net = stage.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {index}: {name} has no net on QN")
    chains.append({"flops": flops, "inversions": inversions, "counts": counts})

unchained = sorted(inst.getName() for inst in block.getInsts()
                   if SCAN_FLOP.fullmatch(inst.getMaster().getName())
                   and not is_spare(inst) and inst.getName() not in chained)
if unchained:
    fail(f"{len(unchained)} scan flops on no chain, first {', '.join(unchained[:4])}")

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# The enable reaches the flops through the buffer tree that repair built,
# so each SE net is traced back to its port through buffers and inverters.
enable_source = {}


def enable_port(net):
    path = []
    inversions = 0
    while net.getId() not in enable_source:
        path.append((net.getId(), inversions))
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if ports and not drivers:
            enable_source[net.getId()] = (ports[0], 0)
            path.pop()
            break
        if len(drivers) != 1 or ports:
            fail(f"scan enable net {net.getName()} has {len(drivers) + len(ports)} drivers")
        inst = drivers[0].getInst()
        cell = pass_cell(inst.getMaster().getName())
        if cell is None or cell[0] == "latch":
            fail(f"scan enable net {net.getName()} is driven by {inst.getName()} ({inst.getMaster().getName()})")
        inversions += cell[3]
        net = inst.findITerm(cell[1]).getNet()
        if net is None:
            fail(f"{inst.getName()} in the scan enable tree has no input net")
        if any(net.getId() == step for step, _ in path):
            fail(f"the scan enable tree loops at {net.getName()}")
    port, above = enable_source[net.getId()]
    for step, below in path:
        enable_source[step] = (port, (above + inversions - below) % 2)
    return port, (above + inversions) % 2


for index, chain in enumerate(chains):
    enables = set()
    for flop in chain["flops"]:
        net = flop.findITerm("SE").getNet()
        if net is None:
            fail(f"chain {index}: {flop.getName()} has no net on SE")
        enables.add(enable_port(net))
    if len(enables) != 1 or next(iter(enables))[0] != scan_enable_port:
        found = ", ".join(f"{port} ({'low' if low else 'high'})" for port, low in sorted(enables))
        fail(f"chain {index}: scan enable from {found}, expected {scan_enable_port} alone")
    chain["enable"] = next(iter(enables))

# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

# Names are written as odb holds them, which is how write_def writes
# them, with a backslash before each bracket inside an instance name.
name = os.path.basename(target)
lines = [
    "# " + "-" * 70,
    f"# {name}",
    "# Scan chain order, generated by flow/scan_description.py",
    "# " + "-" * 70,
    "",
    "# Every stage inverts, because SDFH has only QN. The buffers, inverters",
    "# and latches between the stages are traced through and not listed.",
    "# Each chain must keep its order, on which its hold repair rests.",
    "#",
    "# Instance names are spelt as in the block's DEF, with each bracket",
    "# inside a name escaped. The Verilog netlist writes the same name as",
    "# an escaped identifier, without those backslashes.",
    "#",
    f"# {'Chain':9s} {'Flops':>5s} {'Inversions':>10s}  {'At scan_out':12s} {'Scan enable':14s}"
    f" {'Buffers':>7s} {'Inverters':>9s} {'Latches':>7s}",
]
for index, chain in enumerate(chains):
    port, low = chain["enable"]
    polarity = "inverted" if chain["inversions"] % 2 else "true"
    enable = f"{port} {'low' if low else 'high'}"
    counts = chain["counts"]
    lines.append(f"# chain_{index:<3d} {len(chain['flops']):5d} {chain['inversions']:10d}  {polarity:12s}"
                 f" {enable:14s} {counts['buffer']:7d} {counts['inverter']:9d} {counts['latch']:7d}")
lines += [
    "",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    f"DESIGN {block.getName()} ;",
    "",
    f"SCANCHAINS {len(chains)} ;",
]

# A partition of its own for each chain keeps flops from moving between
# chains. The DEF reader of OpenROAD also fails on a chain without one.
for index, chain in enumerate(chains):
    lines.append(f"  - chain_{index}")
    lines.append(f"    + PARTITION chain_{index}")
    lines.append(f"    + START PIN scan_in[{index}]")
    lines.append("    + ORDERED")
    for flop in chain["flops"]:
        lines.append(f"      {flop.getName()} ( IN SI ) ( OUT QN )")
    lines.append(f"    + STOP PIN scan_out[{index}] ;")
lines += ["END SCANCHAINS", "", "END DESIGN", ""]

partial = f"{target}.partial"
with open(partial, "w") as handle:
    handle.write("\n".join(lines))
os.replace(partial, target)

lengths = [len(chain["flops"]) for chain in chains]
print(f"scan_description.py: {sum(lengths)} flops in {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
      f"written to {target}")

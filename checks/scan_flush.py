# ----------------------------------------------------------------------
# scan_flush.py
# Shift simulation of every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time

KIT_MODELS    = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
                 "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
BLACK_BOXES   = ["fakeram_256x64"]
CHAINS        = 8

PERIOD_NS     = 10
FLOP_DELAY_NS = 0.01
EXTRA_CYCLES  = 256
ALTERNATING   = 128
SEED          = 0x5CA9
TIME_LIMIT_S  = 900


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class TokenReader:
    label = "parse error"

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ScanError(f"{self.label} near '{self.context()}': expected {expected}, found {token}")
        self.position += 1
        return token

    def context(self):
        return " ".join(self.tokens[max(0, self.position - 6):self.position + 1])


class Netlist(TokenReader):
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def name(self):
        token = self.take()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", token):
            raise ScanError(f"parse error near '{self.context()}': {token} is no identifier")
        return token.lstrip("\\")

    def bus_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    # Every connection is flattened into a list of scalar nets.
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            self.take()
            return [f"1'b{bit}" for bit in token.split("'")[1][1:].replace("_", "")]
        base = self.name()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{base}[{index}]"]
        if self.widths.get(base) is not None:
            high, low = self.widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def parse(self):
        self.take("module")
        self.top = self.name()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.bus_range()
                while True:
                    net = self.name()
                    self.widths[net] = width
                    if keyword != "wire":
                        self.ports[net] = (keyword, width)
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise ScanError(f"assign of {len(source)} bits to {len(target)}")
                self.aliases += list(zip(source, target))
            else:
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in self.instances:
                    raise ScanError(f"instance {instance} is defined twice")
                self.instances[instance] = (cell, pins)
        self.take("endmodule")
        if self.peek() is not None:
            raise ScanError(f"{self.top} is followed by more modules, and only a flat netlist is read")

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


# ----------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------

def kit_modules(platform):
    modules = {}
    for name in KIT_MODELS:
        path = f"{platform}/verilog/stdcell/asap7sc7p5t_{name}.v"
        if not os.path.isfile(path):
            raise ScanError(f"no kit model {path}")
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S):
            module, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            modules[module] = {
                "path": path,
                "order": [pin.strip() for pin in order.split(",")],
                "directions": directions,
                "edge": "altos_dff" in body,
            }
    return modules


# The kit models carry the RVT suffix only, so a wrapper around the RVT
# model stands in for each LVT and SLVT master. Flop outputs are delayed
# by 10 ps because the clock tree has zero delay. A flop on an early leaf
# must not reach its successor's SI in the time step of the clock edge.
def write_cells(netlist, modules, path):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell in BLACK_BOXES:
            lines.append(f"module {cell} ({', '.join(black_box_pins(netlist, cell))});")
            for pin, width in black_box_pins(netlist, cell).items():
                lines.append(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{pin};")
            lines += ["endmodule", ""]
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", cell)
        if not match or f"{match.group(1)}_ASAP7_75t_R" not in modules:
            raise ScanError(f"no kit model for {cell}")
        model = modules[f"{match.group(1)}_ASAP7_75t_R"]
        order = model["order"]
        lines.append(f"module {cell} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {model['directions'][pin]} {pin};")
        if model["edge"]:
            outputs = [pin for pin in order if model["directions"][pin] == "output"]
            for pin in outputs:
                lines.append(f"  wire {pin}_cell;")
                lines.append(f"  assign #{FLOP_DELAY_NS} {pin} = {pin}_cell;")
            connections = [f".{pin}({pin}_cell)" if pin in outputs else f".{pin}({pin})" for pin in order]
        else:
            connections = [f".{pin}({pin})" for pin in order]
        lines.append(f"  {match.group(1)}_ASAP7_75t_R model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    open(path, "w").write("\n".join(lines))


def black_box_pins(netlist, cell):
    widths = {}
    for master, pins in netlist.instances.values():
        if master == cell:
            for pin, bits in pins.items():
                widths[pin] = max(widths.get(pin, 1), len(bits))
    return widths


def direction(modules, cell, pin):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", cell)
    model = modules.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
    return model["directions"].get(pin, "input") if model else "input"


# ----------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDF")


# Spare flops have every input tied until an ECO uses them, so they are
# counted apart and never in a chain.
def is_spare(instance):
    return instance.startswith("spare_")


def buffer_kind(cell):
    if re.match(r"(BUF|HB)\w*_ASAP7_75t_", cell):
        return 0
    if re.match(r"INV\w*_ASAP7_75t_", cell):
        return 1
    return None


# From each scan_in the walk follows buffers and inverters to the next SI
# pin, then on from that flop's QN. It must meet exactly one SI or port
# at each step and end on the scan_out of the same index.
def walk_chains(netlist, modules):
    loads = {}
    for instance, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if direction(modules, cell, pin) == "input":
                for net in bits:
                    loads.setdefault(net, []).append((instance, pin))
    aliases = {}
    for source, target in netlist.aliases:
        aliases.setdefault(source, []).append(target)
    if netlist.ports.get("scan_out", ("", None))[0] != "output":
        raise ScanError("no scan_out port")
    outputs = set(netlist.port_bits("scan_out"))

    def next_stops(net):
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", net, inversions))
            for target in aliases.get(net, []):
                queue.append((target, inversions))
            for instance, pin in loads.get(net, []):
                cell, pins = netlist.instances[instance]
                if is_scan_flop(cell) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif buffer_kind(cell) is not None:
                    out = [bits for name, bits in pins.items() if direction(modules, cell, name) == "output"]
                    if out and out[0]:
                        queue.append((out[0][0], inversions + buffer_kind(cell)))
        return stops

    chains = []
    chained = {}
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        if start not in loads and start not in aliases:
            raise ScanError(f"chain {index}: scan_in[{index}] drives nothing")
        flops = []
        inversions = 0
        net = start
        while True:
            stops = next_stops(net)
            where = flops[-1] if flops else start
            if not stops:
                raise ScanError(f"chain {index}: the walk ends after {where} on no SI pin or port")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise ScanError(f"chain {index}: {where} reaches {len(stops)} SI pins or ports ({names})")
            kind, name, count = stops[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ScanError(f"chain {index}: the walk ends on {name}")
                break
            if name in chained:
                raise ScanError(f"chain {index}: {name} is already on chain {chained[name]}")
            chained[name] = index
            flops.append(name)
            inversions += 1
            cell, pins = netlist.instances[name]
            if not pins.get("QN"):
                raise ScanError(f"chain {index}: {name} has no QN net")
            net = pins["QN"][0]
        chains.append({"flops": flops, "inversions": inversions})

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell) and not is_spare(name)]
    spares = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell) and is_spare(name)]
    unchained = sorted(set(scan_flops) - set(chained))
    return chains, scan_flops, unchained, spares


# ----------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------

# The DEF spells a name with a backslash before each bracket inside it,
# which the netlist's escaped identifiers leave out.
def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# The inversion count has no field in DEF, so the description's comment
# table carries it, one row for each chain.
INVERSION_ROW = re.compile(r"^#\s+(\S+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s", re.M)


class Description(TokenReader):
    label = "description parse error"

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ScanError(f"no description {path}")
        text = open(path).read()
        self.inversions = {match.group(1): (int(match.group(3)), match.group(4))
                           for match in INVERSION_ROW.finditer(text)}
        self.tokens = re.sub(r"(^|\s)#[^\n]*", " ", text).split()
        self.position = 0
        self.design = None
        self.chains = []
        self.parse()

    def parse(self):
        while self.peek() is not None:
            keyword = self.take()
            if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
                self.take()
                self.take(";")
            elif keyword == "DESIGN":
                self.design = self.take()
                self.take(";")
            elif keyword == "SCANCHAINS":
                self.scan_chains()
            elif keyword == "END":
                self.take("DESIGN")
                if self.peek() is not None:
                    raise ScanError(f"description has text after END DESIGN: {self.peek()}")
            else:
                raise ScanError(f"description has {keyword}, which the check does not read")
        if self.design is None:
            raise ScanError("description has no DESIGN")

    # Only the form that flow/scan_description.py writes is read: each chain
    # from a scan_in pin to a scan_out pin with one ORDERED list.
    def scan_chains(self):
        count = int(self.take())
        self.take(";")
        while self.peek() != "END":
            self.take("-")
            chain = {"name": self.take(), "start": None, "stop": None, "flops": None}
            while self.peek() != ";":
                self.take("+")
                option = self.take()
                if option == "PARTITION":
                    self.take()
                    if self.peek() == "MAXBITS":
                        self.take()
                        self.take()
                elif option in ("START", "STOP"):
                    self.take("PIN")
                    chain[option.lower()] = self.take()
                elif option == "ORDERED":
                    if chain["flops"] is not None:
                        raise ScanError(f"description chain {chain['name']} has a second ORDERED list")
                    chain["flops"] = []
                    while self.peek() not in ("+", ";", None):
                        instance = self.take()
                        pins = {}
                        while self.peek() == "(":
                            self.take("(")
                            kind = self.take()
                            pins[kind] = self.take()
                            self.take(")")
                        chain["flops"].append((instance, pins))
                else:
                    raise ScanError(f"description chain {chain['name']}: + {option} is not read by the check")
            self.take(";")
            if chain["start"] is None or chain["stop"] is None or chain["flops"] is None:
                raise ScanError(f"description chain {chain['name']} lacks START, STOP or ORDERED")
            self.chains.append(chain)
        self.take("END")
        self.take("SCANCHAINS")
        if count != len(self.chains):
            raise ScanError(f"description announces {count} chains and holds {len(self.chains)}")


# Each chain of the netlist is compared with the description's chain from
# the same scan_in, and the first difference of each chain is named.
def compare_description(description, netlist, chains):
    differences = []
    if description.design != netlist.top:
        differences.append(f"design {description.design}, the netlist's is {netlist.top}")
    if len(description.chains) != len(chains):
        differences.append(f"{len(description.chains)} chains, the netlist has {len(chains)}")
    starts = {}
    for chain in description.chains:
        if chain["start"] in starts:
            differences.append(f"two chains start at {chain['start']}")
        starts[chain["start"]] = chain

    for index, chain in enumerate(chains):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        described = starts.get(scan_in)
        if described is None:
            differences.append(f"chain {index}: no chain starts at {scan_in}")
            continue
        label = f"chain {index} ({described['name']})"
        if described["stop"] != scan_out:
            differences.append(f"{label}: ends at {described['stop']}, in the netlist at {scan_out}")

        flops = chain["flops"]
        names = [plain_name(instance) for instance, _ in described["flops"]]
        if len(names) != len(flops):
            differences.append(f"{label}: {len(flops)} flops in the netlist, {len(names)} in the description")
        for position, (traced, listed) in enumerate(zip(flops + [None], names + [None])):
            if traced != listed:
                differences.append(f"{label}: first difference at flop {position + 1} from {scan_in}: "
                                   f"{traced or 'end of chain'} in the netlist, "
                                   f"{listed or 'end of chain'} in the description")
                break
        for position, (instance, pins) in enumerate(described["flops"]):
            if pins != {"IN": "SI", "OUT": "QN"}:
                text = " ".join(f"( {kind} {pin} )" for kind, pin in pins.items())
                differences.append(f"{label}: flop {position + 1} ({plain_name(instance)}) has pins {text or 'none'}, "
                                   f"expected ( IN SI ) ( OUT QN )")
                break

        if described["name"] not in description.inversions:
            differences.append(f"{label}: no inversion count in the description")
            continue
        inversions, polarity = description.inversions[described["name"]]
        if inversions != chain["inversions"]:
            differences.append(f"{label}: {chain['inversions']} inversions in the netlist, "
                               f"{inversions} in the description")
        if polarity != ("inverted" if inversions % 2 else "true"):
            differences.append(f"{label}: {inversions} inversions and {polarity} at {scan_out} "
                               f"in the description")
    return differences


# ----------------------------------------------------------------------
# Stimulus and testbench
# ----------------------------------------------------------------------

# Each chain gets alternating bits, then its own random stream. The run
# lasts the longest chain and 256 cycles more. Every other input toggles
# at random (rst_n as well), because shift holds only scan_en and the
# chains must not depend on anything else.
def stimulus(netlist, chains):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(SEED)
    streams = []
    for index in range(CHAINS):
        stream = [cycle % 2 for cycle in range(ALTERNATING)]
        stream += [generator.getrandbits(1) for _ in range(cycles - ALTERNATING)]
        streams.append(stream)

    free = [bit for port, (kind, _) in sorted(netlist.ports.items()) if kind == "input"
            and port not in ("clk", "scan_en", "scan_in") for bit in netlist.port_bits(port)]
    rows = []
    for cycle in range(cycles):
        scan = "".join(str(streams[index][cycle]) for index in reversed(range(CHAINS)))
        other = "".join(str(generator.getrandbits(1)) for _ in free)
        rows.append(other + scan)
    return streams, free, rows, cycles


TESTBENCH = """\
`timescale 1ns/1ps
module scan_flush_tb;
  reg                clk = 1'b0;
  reg  [{width}:0]   stimulus [0:{last}];
  reg  [{width}:0]   row;
  wire [7:0]         scan_out;
  integer            cycle;
  integer            log;

{declarations}
  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{stimulus_file}", stimulus);
    log = $fopen("{output_file}", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      row = stimulus[cycle];
      #{sample} $fwrite(log, "%b\\n", scan_out);
      #{rise} clk = 1'b1;
      #{half} clk = 1'b0;
    end
    $fwrite(log, "end\\n");
    $fclose(log);
    $finish;
  end
endmodule
"""


def write_testbench(netlist, free, cycles, folder):
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise ScanError(f"no {port} port")
    declarations = []
    connections = []
    position = 8
    assigned = {}
    for bit in reversed(free):
        assigned[bit] = position
        position += 1
    for port, (kind, width) in sorted(netlist.ports.items()):
        if port == "clk":
            connections.append("    .clk(clk)")
        elif port == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif port == "scan_in":
            connections.append("    .scan_in(row[7:0])")
        elif port == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif kind == "input":
            bits = ", ".join(f"row[{assigned[bit]}]" for bit in netlist.port_bits(port))
            connections.append(f"    .{port}({{{bits}}})")
        else:
            range_text = f"[{width[0]}:{width[1]}] " if width else ""
            declarations.append(f"  wire {range_text}{port}_open;")
            connections.append(f"    .{port}({port}_open)")
    text = TESTBENCH.format(top=netlist.top, width=position - 1, last=cycles - 1, half=PERIOD_NS // 2,
                            sample=PERIOD_NS // 2 - 1, rise=1,
                            declarations="\n".join(declarations), connections=",\n".join(connections),
                            stimulus_file=f"{folder}/stimulus.txt", output_file=f"{folder}/scan_out.txt")
    open(f"{folder}/scan_flush_tb.v", "w").write(text)


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulate(netlist_path, platform, folder):
    kit = [f"{platform}/verilog/stdcell/asap7sc7p5t_{name}.v" for name in KIT_MODELS]
    build = ["iverilog", "-g2012", "-o", f"{folder}/scan_flush.vvp", "-s", "scan_flush_tb",
             f"{folder}/scan_flush_tb.v", f"{folder}/cells.v", netlist_path] + kit
    with open(f"{folder}/build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f"iverilog failed (exit {result.returncode}), see {folder}/build.log")

    try:
        with open(f"{folder}/sim.log", "w") as log:
            result = subprocess.run(["vvp", "-n", f"{folder}/scan_flush.vvp"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation ran longer than {TIME_LIMIT_S} s")
    if result.returncode != 0:
        raise ScanError(f"vvp failed (exit {result.returncode}), see {folder}/sim.log")

    rows = open(f"{folder}/scan_out.txt").read().split()
    if not rows or rows[-1] != "end":
        raise ScanError("the simulation ended before its last cycle")
    return rows[:-1]


# ----------------------------------------------------------------------
# Fault copies
# ----------------------------------------------------------------------

# Deliberate damage for the fault target. 'swap' exchanges the SI nets of
# two flops in chain 3, which leaves the 300 flops between them in a ring
# off the chain. 'enable' moves the SE pin of one chain 3 flop onto a
# tie-low net, which only the simulation can see.
def corrupt(source, target, kind, platform):
    netlist = Netlist(source)
    chains, _, _, _ = walk_chains(netlist, kit_modules(platform))
    flops = chains[3]["flops"]
    text = open(source).read()

    def pin_span(instance, pin):
        head = re.search(r"\s" + re.escape(("\\" + instance + " ") if not re.fullmatch(r"\w+", instance)
                                         else instance) + r"\s*\(", text)
        if not head:
            raise ScanError(f"{instance} not found in the text")
        end = text.index(";", head.end())
        match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, head.end(), end)
        return match.span(1)

    if kind == "swap":
        first, second = flops[100], flops[400]
        spans = sorted([pin_span(first, "SI"), pin_span(second, "SI")])
        (a_start, a_end), (b_start, b_end) = spans
        text = (text[:a_start] + text[b_start:b_end] + text[a_end:b_start] +
                text[a_start:a_end] + text[b_end:])
        note = f"SI nets of {first} and {second} exchanged"
    elif kind == "enable":
        ties = [pins["L"][0] for cell, pins in netlist.instances.values()
                if cell.startswith("TIELO") and pins.get("L") and re.fullmatch(r"\w+(\[\d+\])?", pins["L"][0])]
        if not ties:
            raise ScanError("no tie-low net for the enable fault")
        flop = flops[300]
        start, end = pin_span(flop, "SE")
        text = text[:start] + ties[0] + text[end:]
        note = f"SE of {flop} moved to {ties[0]}"
    else:
        raise ScanError(f"unknown fault {kind}")
    open(target, "w").write(text)
    print(f"scan_flush.py: fault copy {target}: {note}")


# 'order' exchanges two flops of the chain from scan_in[3] in a copy of
# the description and leaves the netlist alone.
def corrupt_description(source, target):
    description = Description(source)
    chain = next((chain for chain in description.chains if chain["start"] == "scan_in[3]"), None)
    if chain is None or len(chain["flops"]) < 401:
        raise ScanError("the description has no chain from scan_in[3] of 401 flops or more")
    first, second = chain["flops"][100][0], chain["flops"][400][0]
    lines = open(source).read().split("\n")
    rows = []
    for name in (first, second):
        found = [row for row, line in enumerate(lines) if line.split()[:1] == [name]]
        if len(found) != 1:
            raise ScanError(f"{name} is on {len(found)} lines of the description")
        rows += found
    lines[rows[0]], lines[rows[1]] = lines[rows[1]], lines[rows[0]]
    open(target, "w").write("\n".join(lines))
    print(f"scan_flush.py: fault copy {target}: flops 101 and 401 of {chain['name']} exchanged "
          f"({plain_name(first)}, {plain_name(second)})")


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def check(netlist_path, folder, platform, description_path=None):
    started = time.time()
    if not os.path.isfile(netlist_path):
        raise ScanError(f"no netlist {netlist_path}")
    os.makedirs(folder, exist_ok=True)
    for stale in ("scan_out.txt", "scan_flush.vvp"):
        if os.path.exists(f"{folder}/{stale}"):
            os.remove(f"{folder}/{stale}")

    netlist = Netlist(netlist_path)
    modules = kit_modules(platform)
    write_cells(netlist, modules, f"{folder}/cells.v")
    chains, scan_flops, unchained, spares = walk_chains(netlist, modules)
    print(f"netlist  {netlist_path}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(spares)} spare flops")
    differences = []
    if description_path:
        description = Description(description_path)
        differences = compare_description(description, netlist, chains)
        listed = sum(len(chain["flops"]) for chain in description.chains)
        verdict = "differs from the netlist" if differences else "equal to the netlist in ports, order and inversions"
        print(f"description {description_path}: {len(description.chains)} chains, {listed} flops, {verdict}")
        for difference in differences:
            print(f"description {difference}")

    streams, free, rows, cycles = stimulus(netlist, chains)
    open(f"{folder}/stimulus.txt", "w").write("\n".join(rows) + "\n")
    write_testbench(netlist, free, cycles, folder)
    outputs = simulate(netlist_path, platform, folder)
    if len(outputs) != cycles:
        raise ScanError(f"{len(outputs)} of {cycles} cycles recorded")

    # ------------------------------------------------------------------
    # Compare
    # ------------------------------------------------------------------

    failed = bool(differences)
    print(f"{'Chain':<6s} {'Length':>6s} {'Polarity':>9s} {'Compared':>9s} {'Mismatches':>11s}  First")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        invert = chain["inversions"] % 2
        compared = 0
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            expected = str(streams[index][cycle - length] ^ invert)
            seen = outputs[cycle][7 - index]
            compared += 1
            if seen != expected:
                mismatches += 1
                if first is None:
                    first = f"cycle {cycle}: {seen}, expected {expected}"
        if mismatches or compared < EXTRA_CYCLES:
            failed = True
        polarity = "inverted" if invert else "true"
        print(f"{index:<6d} {length:6d} {polarity:>9s} {compared:9d} {mismatches:11d}  {first or '-'}")

    chained = {name for chain in chains for name in chain["flops"]}
    print(f"chained  {len(chained & set(scan_flops))} of {len(scan_flops)} scan flops")
    if spares:
        print(f"spares   {len(spares)} spare flops, {len(chained & set(spares))} of them in a chain")
    if unchained:
        failed = True
        print(f"unchained {len(unchained)} scan flops, first {', '.join(unchained[:4])}")
    print(f"run time {time.time() - started:.0f} s, {cycles} shift cycles")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scanflush")
    parser.add_argument("--description")
    parser.add_argument("--corrupt", choices=["swap", "enable", "order"])
    parser.add_argument("--copy")
    arguments = parser.parse_args()

    platform = f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"
    try:
        if arguments.corrupt == "order":
            if not arguments.description:
                raise ScanError("the order fault needs --description")
            corrupt_description(arguments.description, arguments.copy)
            return 0
        if arguments.corrupt:
            corrupt(arguments.netlist, arguments.copy, arguments.corrupt, platform)
            return 0
        passed = check(arguments.netlist, arguments.out, platform, arguments.description)
    except (ScanError, OSError, RecursionError) as error:
        print(f"scan_flush.py: {error}")
        passed = False
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

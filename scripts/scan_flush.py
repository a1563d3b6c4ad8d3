#!/usr/bin/env python3
# ===========================================================================
# scan_flush.py : scan chain trace and shift flush of a netlist
# ===========================================================================

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys

CHAIN = re.compile(r"^CHAIN (\d+) fill_length=(-?\d+) flush_length=(-?\d+) inverted=(\d) "
                   r"checked=(\d+) errors=(\d+)$", re.MULTILINE)
BOUNDARY = re.compile(r"^BOUNDARY first_cycle=(\d+) samples=(\d+) clock=(low|high)$", re.MULTILINE)
SENT = re.compile(r"^SENT (\d+) ([01]+)$", re.MULTILINE)
CELL = re.compile(r"^CELL (\d+) (\d+) ([01xz]+)$", re.MULTILINE)

# kit cells by role
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
FLOP = re.compile(r"sg13g2_df\w+$")
LATCH_LOW = re.compile(r"sg13g2_dll\w+$")
LATCH_HIGH = re.compile(r"sg13g2_dlh\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp\w*$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


def parse_arguments():
    parser = argparse.ArgumentParser(description="scan chain trace and shift flush")
    parser.add_argument("--command", required=True, help="simulator command that runs the bench")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--library", required=True, nargs="+", type=pathlib.Path,
                        help="cell and macro models, for pin directions")
    parser.add_argument("--wrapper", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--clock", help="port that carries the shift clock")
    parser.add_argument("--max-length", type=int, default=20000)
    parser.add_argument("--pattern-cycles", type=int, default=1024)
    parser.add_argument("--falling-first", action="store_true",
                        help="shift with scan_clk high at the start of each cycle (wrong, to see the check fail)")
    return parser.parse_args()


# ===========================================================================
# Netlist reading
# ===========================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, name, literal, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("name", "\\" + escaped))
        elif name:
            tokens.append(("name", name))
        elif literal:
            tokens.append(("literal", literal))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def literal_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["x" if bit in "xz" else bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[0] != "end" and self.peek()[1] != value:
            self.position += 1
        self.take(value)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    # a net expression as bit names, most significant first
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "literal":
            self.take()
            return [("const", bit) for bit in literal_bits(value)]
        if kind == "number":
            self.take()
            return [("const", bit) for bit in format(int(value), "032b")]
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)


def read_modules(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokenize(path.read_text(errors="replace")))
        while reader.peek()[0] != "end":
            if reader.take()[1] != "module":
                continue
            module = Module(reader.take()[1])
            modules[module.name] = module
            read_module(reader, module)
    return modules


def read_declaration(reader, module, direction):
    if reader.peek()[1] in ("wire", "reg", "logic"):
        reader.take()
    width = reader.range() if reader.peek()[1] == "[" else None
    while True:
        name = reader.take()[1]
        if width:
            module.ranges[name] = width
        if direction:
            module.directions[name] = direction
        if reader.peek()[1] == ",":
            reader.take(",")
            if reader.peek()[1] in ("input", "output", "inout"):
                return
            continue
        return


def read_module(reader, module):
    if reader.peek()[1] == "#":
        reader.skip_to(")")
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            kind, value = reader.peek()
            if value in ("input", "output", "inout"):
                reader.take()
                start = len(module.directions)
                read_declaration(reader, module, value)
                module.ports += list(module.directions)[start:]
            elif value == ",":
                reader.take()
            else:
                module.ports.append(reader.take()[1])
        reader.take(")")
    reader.take(";")
    while True:
        kind, value = reader.peek()
        if kind == "end":
            raise ValueError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            reader.take()
            return
        if value in ("input", "output", "inout"):
            reader.take()
            read_declaration(reader, module, value)
            reader.take(";")
        elif value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            reader.take()
            read_declaration(reader, module, None)
            reader.take(";")
        elif value == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        elif kind == "name" and reader.peek(1)[0] == "name" and reader.peek(2)[1] in ("(", "["):
            read_instance(reader, module)
        elif kind == "name" and reader.peek(1)[1] == "#":
            read_instance(reader, module)
        else:
            raise ValueError(f"unexpected '{value}' in module {module.name}")


def read_instance(reader, module):
    cell = reader.take()[1]
    if reader.peek()[1] == "#":
        reader.take("#")
        depth = 0
        while True:
            value = reader.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                break
    name = reader.take()[1]
    if reader.peek()[1] == "[":
        raise ValueError(f"instance array {name} in {module.name}")
    reader.take("(")
    pins = {}
    while reader.peek()[1] != ")":
        if reader.peek()[1] == ",":
            reader.take()
            continue
        if reader.peek()[1] != ".":
            raise ValueError(f"instance {name} in {module.name} connects by position")
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        pins[pin] = [] if reader.peek()[1] == ")" else reader.expression(module)
        reader.take(")")
    reader.take(")")
    reader.take(";")
    module.instances.append((cell, name, pins))


# ===========================================================================
# Flat design
# ===========================================================================

class Design:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = modules[top]
        self.parent = {}
        self.constant = {}
        self.cells = []
        self.flatten(self.top, ())
        self.index()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, path):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if isinstance(source, tuple):
                    self.constant[(path, target)] = source[1]
                else:
                    self.join((path, target), (path, source))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_path = path + (name,)
                for pin, bits in pins.items():
                    for port_bit, bit in zip(child.bits(pin), bits):
                        if isinstance(bit, tuple):
                            self.constant[(child_path, port_bit)] = bit[1]
                        else:
                            self.join((child_path, port_bit), (path, bit))
                self.flatten(child, child_path)
            else:
                connections = {}
                for pin, bits in pins.items():
                    connections[pin] = [("const", bit[1]) if isinstance(bit, tuple) else (path, bit) for bit in bits]
                self.cells.append((path + (name,), cell, connections))

    def index(self):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.values = {}
        for key, value in self.constant.items():
            self.values[self.find(key)] = int(value) if value in "01" else None
        for number, (path, cell, connections) in enumerate(self.cells):
            directions = self.library.get(cell, {})
            for pin, keys in connections.items():
                if len(keys) != 1:
                    continue
                key = keys[0]
                if key[0] == "const":
                    self.pin_net[(number, pin)] = ("const", key[1])
                    continue
                net = self.find(key)
                self.pin_net[(number, pin)] = net
                if directions.get(pin) == "output":
                    self.drivers[net].append((number, pin))
                else:
                    self.loads[net].append((number, pin))
        self.input_ports = {}
        self.output_ports = collections.defaultdict(list)
        for port in self.top.ports:
            for bit in self.top.bits(port):
                net = self.find(((), bit))
                if self.top.directions.get(port) == "input":
                    self.input_ports[net] = bit
                else:
                    self.output_ports[net].append(bit)

    def net(self, number, pin):
        return self.pin_net.get((number, pin))

    def name(self, number):
        return "/".join(part.lstrip("\\") for part in self.cells[number][0])

    def kind(self, number):
        cell = self.cells[number][1]
        for pattern, kind in ((SCAN_FLOP, "scan_flop"), (FLOP, "flop"), (LATCH_LOW, "latch_low"),
                              (LATCH_HIGH, "latch_high"), (BUFFER, "buffer"), (INVERTER, "inverter"),
                              (CLOCK_GATE, "clock_gate"), (MUX, "mux")):
            if pattern.match(cell):
                return kind
        return "tie" if cell in TIE else "other"


# Only the pin directions of the models are read, since their bodies hold
# behavioural code that the netlist reader does not take.
LIBRARY_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)
LIBRARY_PINS = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b|reg\b|logic\b)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)")


def read_library(paths):
    library = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", path.read_text(errors="replace"))
        for name, body in LIBRARY_MODULE.findall(text):
            pins = {}
            for direction, names in LIBRARY_PINS.findall(body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin) and pin not in ("input", "output", "inout"):
                        pins.setdefault(pin, direction)
            library[name] = pins
    return library


# ===========================================================================
# Shift mode values and clock phase
# ===========================================================================

def port_value(port, clock):
    name = port.split("[")[0]
    if name == clock:
        return None
    if name in ("scan_mode", "scan_en") or name.endswith("rst_n"):
        return 1
    return 0


def value(design, net, clock, depth=0):
    if isinstance(net, tuple) and net and net[0] == "const":
        return int(net[1]) if net[1] in "01" else None
    if net in design.values:
        return design.values[net]
    result = None
    if net in design.input_ports:
        result = port_value(design.input_ports[net], clock)
    elif len(design.drivers[net]) == 1 and depth < 200:
        number, pin = design.drivers[net][0]
        kind = design.kind(number)
        cell = design.cells[number][1]
        if kind == "tie":
            result = TIE[cell]
        elif kind == "buffer":
            result = value(design, design.net(number, "A"), clock, depth + 1)
        elif kind == "inverter":
            source = value(design, design.net(number, "A"), clock, depth + 1)
            result = None if source is None else 1 - source
        elif kind == "mux":
            select = value(design, design.net(number, "S"), clock, depth + 1)
            if select is not None:
                result = value(design, design.net(number, f"A{select}"), clock, depth + 1)
    design.values[net] = result
    return result


def clock_phase(design, net, clock, memo):
    """0 where the pin follows the shift clock, 1 where it is inverted."""
    trail = []
    parity = 0
    while True:
        if net in memo:
            parity ^= memo[net]
            break
        if net in design.input_ports:
            if design.input_ports[net] != clock:
                raise ValueError(f"clock pin reaches port {design.input_ports[net]}, not {clock}")
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise ValueError(f"clock net with {len(drivers)} drivers")
        number, _ = drivers[0]
        kind = design.kind(number)
        trail.append((net, parity))
        if kind == "buffer":
            net = design.net(number, "A")
        elif kind == "inverter":
            net = design.net(number, "A")
            parity ^= 1
        elif kind == "clock_gate":
            if value(design, design.net(number, "SCE"), clock) != 1 and \
                    value(design, design.net(number, "GATE"), clock) != 1:
                raise ValueError(f"clock gate {design.name(number)} is not held open in shift")
            net = design.net(number, "CLK")
        elif kind == "mux":
            select = value(design, design.net(number, "S"), clock)
            if select is None:
                raise ValueError(f"clock mux {design.name(number)} has no fixed select in shift")
            net = design.net(number, f"A{select}")
        else:
            raise ValueError(f"clock passes {design.cells[number][1]} {design.name(number)}")
    for trail_net, trail_parity in trail:
        memo[trail_net] = parity ^ trail_parity
    return parity


# ===========================================================================
# Chain trace
# ===========================================================================

# A shift cycle starts with the rising edge, and its boundary to the next
# lies in the low half. In cycle k an element shows the bit sent in cycle
# k - high in the high half and that of cycle k - low in the low half.
# scan_in changes after the rising edge.
def element_delays(kind, falling, previous):
    high, low = previous
    if kind == "flop":
        return (high + 1, high) if falling else (low + 1, low + 1)
    if kind == "latch_low":
        return (low + 1, low)
    return (high, high)


def successors(design, net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.output_ports.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for number, pin in design.loads.get(net, []):
            kind = design.kind(number)
            if kind == "scan_flop" and pin == "SCD":
                found.append(("cell", number, parity))
            elif kind in ("latch_low", "latch_high") and pin == "D":
                found.append(("cell", number, parity))
            elif kind == "buffer" and pin == "A":
                stack.append((design.net(number, "X"), parity))
            elif kind == "inverter" and pin == "A":
                stack.append((design.net(number, "Y"), parity ^ 1))
    return found


def trace_chain(design, chain, clock, memo):
    result = {"cells": [], "flops": 0, "latches": 0, "problems": [], "notes": []}
    start = design.find(((), f"scan_in[{chain}]"))
    target = f"scan_out[{chain}]"
    outputs = [(start, 0)]
    delays = (0, 0)
    previous = f"scan_in[{chain}]"
    previous_kind = "input"
    visited = set()
    while True:
        found = [item for net, parity in outputs if net is not None for item in successors(design, net, parity)]
        if len(found) != 1:
            where = f"after {previous}"
            if not found:
                result["problems"].append(f"chain ends {where}, scan_out[{chain}] not reached")
            else:
                names = [item[1] if item[0] == "port" else design.name(item[1]) for item in found]
                result["problems"].append(f"chain forks {where} into {', '.join(names[:4])}")
            return result
        kind, item, parity = found[0]
        if kind == "port":
            if item != target:
                result["problems"].append(f"chain leaves on {item} after {previous}")
            result["latency"] = delays[1]
            result["output_inverted"] = parity
            return result
        if item in visited:
            result["problems"].append(f"chain loops at {design.name(item)}")
            return result
        visited.add(item)
        cell_kind = design.kind(item)
        clock_pin = "CLK" if cell_kind == "scan_flop" else ("GATE_N" if cell_kind == "latch_low" else "GATE")
        try:
            phase = clock_phase(design, design.net(item, clock_pin), clock, memo)
        except ValueError as error:
            result["problems"].append(f"{design.name(item)}: {error}")
            phase = 0
        name = design.name(item)
        if cell_kind == "scan_flop":
            falling = phase == 1
            new_delays = element_delays("flop", falling, delays)
            result["flops"] += 1
            element = "falling-edge flop" if falling else "rising-edge flop"
            if new_delays[1] == delays[1] and previous_kind in ("rising", "falling"):
                result["problems"].append(f"{name} takes the bit of {previous} in the same shift cycle")
        else:
            # GATE_N follows the shift clock with phase 0, so the latch
            # is open while scan_clk is low; GATE with phase 1 likewise.
            open_low = (cell_kind == "latch_low") == (phase == 0)
            latch_kind = "latch_low" if open_low else "latch_high"
            new_delays = element_delays(latch_kind, False, delays)
            result["latches"] += 1
            element = "lockup latch"
            launch_high = previous_kind in ("input", "rising")
            if open_low != launch_high:
                result["problems"].append(
                    f"lockup latch {name} is open during the launching edge of {previous}")
            else:
                after = previous if previous_kind == "input" else f"the {previous_kind}-edge flop {previous}"
                result["notes"].append(f"chain {chain}: {design.cells[item][1]} {name} after {after}, "
                                       f"open while the shift clock is {'low' if open_low else 'high'}")
        delays = new_delays
        result["cells"].append({"number": item, "name": name, "element": element, "kind": cell_kind,
                                "path": design.cells[item][0], "delay": delays[1], "inverted": parity})
        previous = name
        previous_kind = element.split("-")[0] if cell_kind == "scan_flop" else "latch"
        outputs = [(design.net(item, "Q"), parity), (design.net(item, "Q_N"), parity ^ 1)]


# ===========================================================================
# Wrapper and simulation
# ===========================================================================

def reference(path, pin):
    parts = [f"{part} " if part.startswith("\\") else part for part in path]
    return "u_level." + ".".join(parts) + f".{pin}"


def write_wrapper(path, level, ports, clock, chains, traces):
    connections = []
    for name in ports:
        direction, width = ports[name]
        if name == clock:
            value_text = "shift_clock"
        elif name == "scan_en":
            value_text = "shift_enable"
        elif name == "scan_in":
            value_text = "chain_in"
        elif name == "scan_out":
            value_text = "chain_out"
        elif name == "scan_mode" or name.endswith("rst_n"):
            value_text = "1'b1"
        elif direction == "input":
            value_text = f"{width}'d0"
        else:
            value_text = ""
        connections.append(f"        .{name} ({value_text})")
    counts = [len(trace["cells"]) for trace in traces]
    total = max(1, sum(counts))
    lines = [
        f"// scan shift wrapper of {level}, written by scripts/scan_flush.py",
        f"`define SCAN_CHAINS {chains}",
        f"`define SCAN_CELLS {total}",
        f"`define SCAN_CELL_COUNTS '{{{', '.join(map(str, counts))}}}",
        "",
        "module scan_dut (",
        "    input  logic                    shift_clock,",
        "    input  logic                    shift_enable,",
        "    input  logic [`SCAN_CHAINS-1:0] chain_in,",
        "    output logic [`SCAN_CHAINS-1:0] chain_out,",
        "    output logic [`SCAN_CELLS-1:0]  cell_state",
        ");",
        "",
        f"    {level} u_level (",
        ",\n".join(connections),
        "    );",
        "",
    ]
    index = 0
    for trace in traces:
        for cell in trace["cells"]:
            lines.append(f"    assign cell_state[{index}] = {reference(cell['path'], 'Q')};")
            index += 1
    if index == 0:
        lines.append("    assign cell_state = '0;")
    lines += ["", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def measure_delays(text, chains, traces):
    """Delay of each traced cell, found from its values at the cycle boundaries."""
    boundary = BOUNDARY.search(text)
    if not boundary:
        return None, "no boundary samples in the log"
    first, samples = int(boundary.group(1)), int(boundary.group(2))
    sent = {int(chain): bits for chain, bits in SENT.findall(text)}
    words = collections.defaultdict(dict)
    for chain, index, bits in CELL.findall(text):
        words[int(chain)][int(index)] = bits
    for chain in range(chains):
        bits = sent.get(chain)
        if bits is None or len(bits) < first + samples:
            return None, f"sent bits of chain {chain} missing"
        lookup = {}
        ambiguous = set()
        for delay in range(first + 1):
            word = bits[first - delay:first - delay + samples]
            for inverted, key in ((0, word), (1, word.translate(str.maketrans("01", "10")))):
                if key in lookup:
                    ambiguous.add(key)
                lookup.setdefault(key, (delay, inverted))
        for index, cell in enumerate(traces[chain]["cells"]):
            word = words[chain].get(index)
            if word is None:
                return None, f"chain {chain} cell {index} missing in the log"
            if word in lookup and word not in ambiguous:
                cell["measured"], cell["measured_inverted"] = lookup[word]
            else:
                cell["measured"], cell["measured_inverted"] = None, None
    return boundary.group(3), None


def sent_cycle(delay, inverted):
    return f"the bit sent in cycle k{f' - {delay}' if delay else ''}{', inverted' if inverted else ''}"


def judge_boundary(trace, chain, problems):
    cells = trace["cells"]
    flops = [cell for cell in cells if cell["kind"] == "scan_flop"]
    if not cells:
        return "-"
    unmatched = [cell for cell in cells if cell["measured"] is None]
    for cell in unmatched[:3]:
        problems.append(f"chain {chain}: {cell['name']} holds no sent sequence at the cycle boundaries")
    if unmatched:
        return "-"
    offset = cells[0]["measured"] - cells[0]["delay"]
    wrong = [cell for cell in cells if cell["measured"] - cell["delay"] != offset
             or cell["measured_inverted"] != cell["inverted"]]
    for cell in wrong[:3]:
        problems.append(f"chain {chain}: {cell['name']} ({cell['element']}) holds "
                        f"{sent_cycle(cell['measured'], cell['measured_inverted'])}, "
                        f"expected {sent_cycle(cell['delay'] + offset, cell['inverted'])}")
    if len(wrong) > 3:
        problems.append(f"chain {chain}: {len(wrong)} cells hold unexpected bits")
    held = len({cell["measured"] for cell in flops})
    if held != len(flops):
        problems.append(f"chain {chain}: {len(flops)} flops hold {held} bits at the cycle boundary")
    return str(held)


def main():
    arguments = parse_arguments()
    try:
        modules = read_modules(arguments.netlist)
    except (ValueError, IndexError) as error:
        sys.exit(f"scan flush: netlist not read: {error}")
    if arguments.level not in modules:
        sys.exit(f"scan flush: no module {arguments.level} in {' '.join(map(str, arguments.netlist))}")
    library = read_library(arguments.library)
    design = Design(modules, library, arguments.level)
    top = modules[arguments.level]
    ports = {name: (top.directions.get(name), len(top.bits(name))) for name in top.ports}
    for needed in ("scan_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            sys.exit(f"scan flush: {arguments.level} has no port {needed}")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        sys.exit("scan flush: scan_in and scan_out differ in width")

    # In mode shift the clock muxes of the top select scan_clk, and a
    # partition takes the shift clock on core_clk.
    clock = arguments.clock or ("scan_clk" if "scan_clk" in ports else "core_clk")

    # trace
    memo = {}
    traces = [trace_chain(design, chain, clock, memo) for chain in range(chains)]
    on_chain = {cell["number"] for trace in traces for cell in trace["cells"]}
    scan_flops = [number for number in range(len(design.cells)) if design.kind(number) == "scan_flop"]
    other_flops = [number for number in range(len(design.cells)) if design.kind(number) == "flop"]
    clocked_flops = [number for number in other_flops
                     if value(design, design.net(number, "CLK"), clock) is None]
    off_chain = [number for number in scan_flops if number not in on_chain]

    # simulation
    write_wrapper(arguments.wrapper, arguments.level, ports, clock, chains, traces)
    log_path = arguments.wrapper.parent / "run.log"
    command = shlex.split(arguments.command) + [
        f"+max_length={arguments.max_length}",
        f"+pattern_cycles={arguments.pattern_cycles}",
    ]
    if arguments.falling_first:
        command.append("+falling_first")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text(errors="replace")
    boundary_clock, boundary_problem = measure_delays(text, chains, traces)

    # judgement
    rows = []
    problems = []
    flush = {int(chain): values for chain, *values in CHAIN.findall(text)}
    for chain, trace in enumerate(traces):
        faults = [f"chain {chain}: {problem}" for problem in trace["problems"]]
        values = flush.get(chain)
        length = "-"
        latency = "-"
        if values is None:
            faults.append(f"chain {chain}: no flush result")
        else:
            fill, flush_length, inverted, checked, errors = (int(value_text) for value_text in values)
            latency = str(flush_length)
            if fill < 0:
                faults.append(f"chain {chain}: output still unknown after {arguments.max_length} zeros")
            elif flush_length <= 0:
                faults.append(f"chain {chain}: " + ("no single one came out" if flush_length < 0 else "no flop"))
            elif fill != flush_length:
                faults.append(f"chain {chain}: known after {fill} zeros, but the one took {flush_length} cycles")
            if "latency" in trace and flush_length != trace["latency"]:
                faults.append(f"chain {chain}: scan_in to scan_out {flush_length} cycles, "
                              f"{trace['latency']} expected from the trace")
            if "output_inverted" in trace and inverted != trace["output_inverted"]:
                faults.append(f"chain {chain}: output {'inverted' if inverted else 'not inverted'}, "
                              f"the trace says otherwise")
            if checked != arguments.pattern_cycles:
                faults.append(f"chain {chain}: {checked} of {arguments.pattern_cycles} pattern bits checked")
            if errors:
                faults.append(f"chain {chain}: {errors} wrong or unknown bits")
        if boundary_problem is None:
            length = judge_boundary(trace, chain, faults)
        if length != str(trace["flops"]):
            faults.append(f"chain {chain}: length {length} shift cycles, {trace['flops']} flops")
        rows.append((str(chain), str(trace["flops"]), str(trace["latches"]), length, latency,
                     "FAIL" if faults else "pass"))
        problems += faults
    if boundary_problem:
        problems.append(boundary_problem)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, for example {design.name(off_chain[0])}")
    if status != 0:
        problems.append(f"simulator exit status {status}, see {log_path}")

    # report
    titles = ("chain", "flops", "lockup latches", "length (shift cycles)", "scan_in to scan_out", "result")
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(titles)]
    waveform = "high" if arguments.falling_first else "low"
    lines = [
        f"Scan chains of {arguments.level}",
        "",
        f"netlist {' '.join(map(str, arguments.netlist))}",
        f"shift clock on {clock} at 40 ns, {waveform} at the start of each shift cycle, "
        f"scan_mode and scan_en high, {chains} chains",
        f"scan flops {len(scan_flops)}, {len(on_chain & set(scan_flops))} of them on the chains; "
        f"flops without scan {len(other_flops)}, {len(clocked_flops)} of them clocked in shift",
        "",
        "  ".join(title.ljust(width) for title, width in zip(titles, widths)),
        "  ".join("-" * width for width in widths),
    ]
    lines += ["  ".join(value_text.ljust(width) for value_text, width in zip(row, widths)).rstrip()
              for row in rows]
    lines.append("")
    edges = collections.Counter(cell["element"] for trace in traces for cell in trace["cells"])
    lines.append("cells on the chains: " + ", ".join(f"{count} {element}{'es' if element.endswith('latch') else 's'}" for element, count in sorted(edges.items())))
    lines += [note for trace in traces for note in trace["notes"]]
    if boundary_clock:
        lines.append(f"cycle boundary sampled with the shift clock {boundary_clock}")
    lines.append("")
    lines += problems
    lines.append(f"SCAN FLUSH {'FAIL' if problems else 'PASS'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

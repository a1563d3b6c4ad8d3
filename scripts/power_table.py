#!/usr/bin/env python3
# ===========================================================================
# power_table.py : power by unit, class and register group
# ===========================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["SRAM", "registers", "clock tree", "clock gates", "other logic"]
TOLERANCE = 0.001


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# kind: ff, latch, gate, macro or logic; pins: name -> (direction, clock).
# A clock gate's latch and a memory's tables do not make it a register.
KINDS = [
    ("ff",    r"\s*(ff|ff_bank)\s*\("),
    ("latch", r"\s*(latch|latch_bank)\s*\("),
    ("macro", r"\s*(memory|statetable)\s*\("),
    ("gate",  r"\s*clock_gating_integrated_cell\s*:"),
]
RANK = {"logic": 0, "latch": 1, "ff": 2, "macro": 3, "gate": 4}


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            liberty = open(path)
        except OSError as error:
            raise Failure(f"liberty {path}: {error.strerror}")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with liberty:
            for line in liberty:
                text = line.split("/*")[0]
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if found and cell is None:
                    cell = {"name": found.group(1), "pins": {}, "kind": "logic", "functions": set()}
                    cell_depth = depth
                elif cell is not None:
                    found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                    # pins of a test_cell group repeat the cell's own
                    if found and pin is None and depth == cell_depth + 1:
                        pin = {"name": found.group(2), "direction": None, "clock": False}
                        pin_depth = depth
                    for kind, pattern in KINDS:
                        if re.match(pattern, text) and RANK[kind] > RANK[cell["kind"]]:
                            cell["kind"] = kind
                    if pin is not None:
                        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                        if found:
                            pin["direction"] = found.group(1)
                        if re.match(r"\s*clock\s*:\s*true", text):
                            pin["clock"] = True
                        if re.match(r"\s*function\s*:", text):
                            cell["functions"].add(pin["name"])
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    cell["pins"][pin["name"]] = (pin["direction"], pin["clock"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    outputs = [name for name, (direction, _) in cell["pins"].items() if direction == "output"]
                    if cell["kind"] == "logic" and any(name not in cell["functions"] for name in outputs):
                        cell["kind"] = "macro"
                    cells.setdefault(cell["name"], cell)
                    cell = None
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){}.,;=\[\]:]")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, top):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise Failure(f"netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise Failure(f"netlist {path}: no module {top}")
    body = found.group(1)
    ports = {}
    aliases = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            words = statement.replace(",", " ").split()
            width = None
            for word in words[1:]:
                if word.startswith("["):
                    width = [int(value) for value in word.strip("[]").split(":")]
                    continue
                name = plain(word)
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        if head in ("wire", "module", "supply0", "supply1"):
            continue
        found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;?\s*$", statement, re.S)
        if not found:
            continue
        cell, name, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [plain(part) for part in net.strip("{}").split(",")]
                bits = [bit for bit in bits if bit and not re.match(r"\d+'", bit)]
                pins[pin] = bits
            elif re.match(r"\d+'", net):
                continue
            else:
                pins[pin] = [plain(net)]
        instances[plain(name)] = (cell, pins)
    return ports, aliases, instances


# ---------------------------------------------------------------------------
# Classes and units
# ---------------------------------------------------------------------------

def collapse(path):
    return re.sub(r"\[\d+\]", "", path)


# Registers keep their hierarchy in the flat names, so the unit is the
# first level and the group is the path of the owning module.
def name_unit(name):
    if name.startswith("spare_"):
        return "spare cells"
    parts = re.split(r"\.(?![^\[]*\])", name)
    # a wrapper's cell at the level's top, such as its own clock gate
    if len(parts) == 1 or (len(parts) == 2 and parts[1] == "u_cell"):
        return None
    return collapse(parts[0])


def name_group(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return None
    return collapse(".".join(parts[:-1]))


# port -> period in ns
def clock_ports(sdc_paths, ports):
    periods = {}
    for path in sdc_paths:
        with open(path) as sdc:
            for line in sdc:
                if line.lstrip().startswith("create_clock"):
                    period = re.search(r"-period\s+([\d.]+)", line)
                    for found in re.findall(r"get_ports\s+\{?([^}\]]+)\}?", line):
                        for name in found.split():
                            if name in ports and period:
                                periods[name] = float(period.group(1))
    return periods


def analyse(ports, aliases, instances, cells, clocks, own):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        for pin, nets in pins.items():
            direction = library["pins"].get(pin, (None, False))[0] if library else None
            if direction is None and library is not None:
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = library["pins"].get(base, (None, False))[0]
            for net in nets:
                if direction == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    for left, right in aliases.items():
        loads[right].append(("port:" + left, None))

    # Clock nets: from the clock ports through combinational cells and
    # clock gates, up to the clock pins of registers, SRAMs and blocks.
    clock_nets = {}
    clock_cells = set()
    pending = [(port, port) for port in clocks]
    while pending:
        net, root = pending.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = root
        for name, pin in loads.get(net, []):
            if name.startswith("port:"):
                continue
            cell, pins = instances[name]
            kind = cells[cell]["kind"] if cell in cells else "macro"
            if kind not in ("logic", "gate"):
                continue
            if kind == "gate" and not cells[cell]["pins"].get(pin, (None, False))[1]:
                continue
            outputs = [net for output, nets in pins.items()
                       if cells[cell]["pins"].get(output, (None,))[0] == "output" for net in nets]
            if kind == "logic" and outputs:
                clock_cells.add(name)
            pending.extend((output, root) for output in outputs)

    classes = {}
    for name, (cell, pins) in instances.items():
        kind = cells[cell]["kind"] if cell in cells else "macro"
        if kind == "macro":
            classes[name] = "SRAM" if cell.startswith("RM_") else "block"
        elif kind in ("ff", "latch"):
            classes[name] = "registers"
        elif kind == "gate":
            classes[name] = "clock gates"
        elif name in clock_cells:
            classes[name] = "clock tree"
        else:
            classes[name] = "other logic"

    # Units of the unnamed cells: logic takes the unit that most of its
    # loads belong to, then of its drivers. A clock gate or clock buffer
    # takes the unit of its sinks where they all lie in one unit.
    units = {name: name_unit(name) for name in instances}
    for name, (cell, pins) in instances.items():
        if units[name] is None and classes[name] in ("registers", "SRAM"):
            units[name] = own
    outputs = {}
    inputs = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell, {"pins": {}})
        outputs[name] = [net for pin, nets in pins.items()
                         if library["pins"].get(pin, (None,))[0] == "output" for net in nets]
        inputs[name] = [net for pin, nets in pins.items()
                        if library["pins"].get(pin, (None,))[0] != "output" for net in nets]

    def sink_units(name, seen):
        found = Counter()
        for net in outputs[name]:
            for load, _ in loads.get(net, []):
                if load.startswith("port:"):
                    found[own] += 1
                elif classes.get(load) == "block":
                    found["clock tree to partitions"] += 1
                elif not outputs[load] and classes.get(load) == "other logic":
                    continue
                elif load in seen:
                    continue
                elif units.get(load) is not None:
                    found[units[load]] += 1
                else:
                    seen.add(load)
                    found.update(sink_units(load, seen))
            if net in ports and ports[net] == "output":
                found[own] += 1
        return found

    clocked = [name for name in instances if units[name] is None and classes[name] in ("clock tree", "clock gates")]
    logic = [name for name in instances if units[name] is None and classes[name] == "other logic"]
    order = topological(logic, outputs, loads, units)
    for name in order:
        counts = Counter()
        for net in outputs[name]:
            for load, _ in loads.get(net, []):
                if load.startswith("port:"):
                    counts[own] += 1
                elif classes.get(load) != "block" and units.get(load) is not None:
                    counts[units[load]] += 1
            if ports.get(net) == "output":
                counts[own] += 1
        if counts:
            units[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
    for name in logic:
        if units[name] is None:
            counts = Counter(units.get(drivers.get(net)) for net in inputs[name])
            counts.pop(None, None)
            units[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0] if counts else own
    for name in clocked:
        counts = sink_units(name, set())
        units[name] = next(iter(counts)) if len(counts) == 1 else "clock tree (shared)"
    for name in instances:
        if units[name] is None:
            units[name] = own
    return classes, units, clock_nets


# Loads before drivers, so that a cell's unit is known when its drivers
# look at it. Combinational logic has no loops; any left are taken last.
def topological(logic, outputs, loads, units):
    pending = set(logic)
    waiting = {}
    users = defaultdict(list)
    for name in logic:
        count = 0
        for net in outputs[name]:
            for load, _ in loads.get(net, []):
                if load in pending:
                    count += 1
                    users[load].append(name)
        waiting[name] = count
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for driver in users[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(order) < len(logic):
        done = set(order)
        order.extend(name for name in logic if name not in done)
    return order


# ---------------------------------------------------------------------------
# Power of one level
# ---------------------------------------------------------------------------

def read_power(path):
    try:
        table = open(path)
    except OSError as error:
        raise Failure(f"instance power {path}: {error.strerror}")
    power = {}
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Failure(f"instance power {path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"instance power {path}: line {number} has {len(fields)} fields")
            name = fields[0]
            if name in power:
                raise Failure(f"instance power {path}: {name} is listed twice")
            try:
                value = float(fields[column])
            except ValueError:
                raise Failure(f"instance power {path}: line {number} has no number")
            if not math.isfinite(value):
                raise Failure(f"instance power {path}: line {number} has {value} W")
            power[name] = (fields[1], value)
    return power


class Level:
    def __init__(self, run, liberty, own=None):
        self.run = run
        report_path = os.path.join(run, "report.json")
        try:
            with open(report_path) as report:
                self.report = json.load(report)
        except (OSError, ValueError) as error:
            raise Failure(f"sign-off report {report_path}: {error}")
        self.figures = self.report.get("figures", {})
        if "power_mw" not in self.figures:
            raise Failure(f"sign-off report {report_path}: no power_mw")
        self.power = read_power(os.path.join(run, "power", "instances.tsv"))
        netlist = os.path.join(run, "layout", "final.v")
        self.top = self.report.get("top") or top_of(netlist)
        self.own = own or self.top
        libs = list(liberty) + sorted(
            os.path.join(run, "power", name) for name in os.listdir(os.path.join(run, "power")) if name.endswith(".lib"))
        self.cells = read_liberty(libs)
        ports, aliases, self.instances = read_netlist(netlist, self.top)
        missing = sorted({cell for cell, _ in self.instances.values() if cell not in self.cells})
        if missing:
            raise Failure(f"{self.top}: no Liberty for {', '.join(missing[:5])}")
        sdc = [os.path.join(run, "power", "mode.sdc")]
        clocks = clock_ports(sdc, ports)
        if not clocks:
            raise Failure(f"{self.top}: no clock port in {sdc[0]}")
        self.clocks = sorted(clocks)
        self.periods = clocks
        self.sdc = sdc
        self.classes, self.units, self.clock_nets = analyse(ports, aliases, self.instances, self.cells, clocks, self.own)
        # The netlist leaves out the physical cells (fill, decap), which
        # carry no power. Any other difference fails.
        lost = sorted(set(self.instances) - set(self.power))
        if lost:
            raise Failure(f"{self.top}: {len(lost)} instances of the netlist have no power ({', '.join(lost[:3])})")
        self.physical = 0
        for name, (cell, value) in self.power.items():
            if name in self.instances:
                continue
            if value != 0.0:
                raise Failure(f"{self.top}: {name} ({cell}, {value} W) is not in the netlist")
            self.classes[name] = "other logic"
            self.units[name] = "physical cells"
            self.physical += 1


def top_of(netlist):
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*module\s+([\w$]+)", line)
            if found:
                return found.group(1)
    raise Failure(f"netlist {netlist}: no module")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def rst_table(header, rows, align=None):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(f"{str(value):{align[column]}{widths[column]}}" for column, value in enumerate(row)).rstrip()
    lines = [rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1000:.3f}"


def class_table(title, totals, counts):
    rows = []
    whole = sum(sum(row.values()) for row in totals.values())
    for unit in sorted(totals, key=lambda unit: -sum(totals[unit].values())):
        row = totals[unit]
        rows.append([unit, counts[unit]] + [milliwatts(row.get(name, 0.0)) for name in CLASSES + ["partition"]]
                    + [milliwatts(sum(row.values())), f"{100 * sum(row.values()) / whole:.1f}"])
    sums = [sum(totals[unit].get(name, 0.0) for unit in totals) for name in CLASSES + ["partition"]]
    rows.append(["total", sum(counts.values())] + [milliwatts(value) for value in sums]
                + [milliwatts(whole), "100.0"])
    if not any(totals[unit].get("partition") for unit in totals):
        rows = [row[:7] + row[8:] for row in rows]
        header = ["Unit", "Cells"] + CLASSES + ["Total", "%"]
    else:
        header = ["Unit", "Cells"] + CLASSES + ["partition", "Total", "%"]
    return f"{title}\n\n" + rst_table(header, rows)


def level_tables(level, blocks):
    totals = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    groups = defaultdict(lambda: [0, 0.0])
    for name, (cell, value) in level.power.items():
        kind = level.classes[name]
        unit = level.units[name]
        if kind == "block":
            if cell not in blocks:
                raise Failure(f"{level.top}: {name} is a {cell} with no sign-off run of its own")
            value = blocks[cell]
            kind = "partition"
            unit = f"{cell} (own runs)"
        totals[unit][kind] += value
        counts[unit] += 1
        if kind == "registers":
            group = name_group(name) or level.own
            groups[group][0] += 1
            groups[group][1] += value
    return totals, counts, groups


def check_total(level, totals):
    measured = sum(sum(row.values()) for row in totals.values())
    signed = level.figures["power_mw"] / 1000
    difference = (measured - signed) / signed
    if abs(difference) > TOLERANCE:
        raise Failure(f"{level.top}: the instances add up to {measured * 1000:.3f} mW, sign-off "
                      f"gives {signed * 1000:.3f} mW ({100 * difference:+.3f}%, limit 0.1%)")
    return measured, signed, difference


def group_table(level, groups, limit):
    rows = []
    whole = sum(value for _, value in groups.values())
    for group, (count, value) in sorted(groups.items(), key=lambda item: -item[1][1])[:limit]:
        rows.append([group, count, milliwatts(value), f"{1e6 * value / count:.2f}", f"{100 * value / whole:.1f}"])
    return rst_table(["Register group", "Flops", "mW", "uW each", "% of registers"], rows)


def clock_table(level):
    by_cell = Counter()
    power = Counter()
    for name, kind in level.classes.items():
        if kind == "clock tree":
            cell = level.power[name][0]
            by_cell[cell] += 1
            power[cell] += level.power[name][1]
    rows = [[cell, by_cell[cell], milliwatts(power[cell])] for cell in sorted(power, key=lambda cell: -power[cell])]
    return rst_table(["Clock-tree cell", "Count", "mW"], rows)


# ---------------------------------------------------------------------------
# Workload phases
# ---------------------------------------------------------------------------

SCALES = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
NET = re.compile(r"\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)")


# Nets of each wanted scope: name -> (toggles, seconds at 1), and the
# window's length in seconds
def read_saif(path, scopes):
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    nets = {scope: {} for scope in scopes}
    stack = []
    in_nets = False
    scale = duration = None
    try:
        saif = open(path)
    except OSError as error:
        raise Failure(f"activity {path}: {error.strerror}")
    with saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
                scale = int(found.group(1)) * SCALES[found.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION\s+(\d+)\)", line).group(1))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split()[1].replace("\\", ""))
            elif line == "(NET":
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif in_nets and tuple(stack) in wanted:
                found = NET.match(line)
                if found:
                    nets[wanted[tuple(stack)]][found.group(1).replace("\\", "")] = (
                        int(found.group(5)), int(found.group(3)) * scale)
    if scale is None or not duration:
        raise Failure(f"activity {path}: no timescale or duration")
    for scope, found in nets.items():
        if not found:
            raise Failure(f"activity {path}: no nets of {scope}")
    return duration * scale, nets


def pin_nets(level, name, want_clock):
    cell, pins = level.instances[name]
    library = level.cells[cell]["pins"]
    for pin, nets in pins.items():
        direction, clock = library.get(pin, (None, False))
        if want_clock and clock and direction == "input":
            return nets[0]
        if not want_clock and direction == "output":
            return nets[0]
    return None


# Cycles of a clock in one scope, from the toggles of its port. The bench
# rounds the period to whole picoseconds, so the constraints' period would
# miscount them.
def clock_cycles(level, nets, root):
    if root not in nets or nets[root][0] == 0:
        raise Failure(f"{level.top}: no toggles of the clock port {root}")
    return nets[root][0] / 2


# Clocked edges and loads of each register group, summed over the flops
# and scopes, with the cycles of each flop's own clock. Flops whose clock
# pin no clock reaches (spare cells) are left out.
def register_shares(level, activity):
    shares = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, kind in level.classes.items():
        if kind != "registers" or name not in level.instances:
            continue
        clock = pin_nets(level, name, True)
        output = pin_nets(level, name, False)
        root = level.clock_nets.get(clock)
        if root is None or output is None:
            continue
        group = name_group(name) or level.own
        for nets in activity.values():
            if clock not in nets or output not in nets:
                raise Failure(f"{level.top}: no activity of {clock} or {output} at {name}")
            shares[group][0] += nets[clock][0] / 2
            shares[group][1] += nets[output][0]
            shares[group][2] += clock_cycles(level, nets, root)
    return shares


# Enabled cycles of each SRAM port: the time its enable is high over the
# clock period, as the enable changes only at clock edges.
def sram_enables(level, seconds, activity):
    enables = {}
    for name, kind in level.classes.items():
        if kind != "SRAM":
            continue
        cell, pins = level.instances[name]
        for pin, nets in sorted(pins.items()):
            if not pin.endswith("_MEN") or "BIST" in pin:
                continue
            root = level.clock_nets[pins[pin[:-3] + "CLK"][0]]
            total = 0.0
            for scope_nets in activity.values():
                period = seconds / clock_cycles(level, scope_nets, root)
                total += scope_nets[nets[0]][1] / period
            enables[(name, pin[:-4])] = total / len(activity)
    return enables


# Accesses that the schedule needs at the partition's memories, from the
# transforms, products, captures and code writes of the window
def needed_accesses(counts):
    transforms = counts["forward_start"] + counts["inverse_start"]
    bank = {"A": 2048 * transforms + 256 * counts["product_start"] + 256 * counts["capture_done"],
            "B": (2048 + 256) * transforms}
    spectrum = 512 * counts["forward_start"] + 512 * counts["product_start"] + counts["code_write"]
    return bank, spectrum


def window_levels(levels, windows, folder, scopes):
    results = {}
    for entry in windows:
        name = entry["name"]
        saif = os.path.join(folder, name, "activity.saif")
        wanted = [scope for level in levels for scope in scopes[level.top]]
        seconds, activity = read_saif(saif, wanted)
        blocks = {}
        for level in levels:
            power = read_power(os.path.join(folder, name, level.top + ".tsv"))
            if set(power) != set(level.instances):
                raise Failure(f"{name}: the instances of {level.top} differ from its netlist's")
            for physical, (cell, value) in level.power.items():
                if physical not in level.instances:
                    power[physical] = (cell, 0.0)
            window_level = Window(level, power)
            totals, counts, groups = level_tables(window_level, blocks)
            blocks[level.top] = sum(sum(row.values()) for row in totals.values())
            level_activity = {scope: activity[scope] for scope in scopes[level.top]}
            results[(name, level.top)] = {
                "totals": totals,
                "groups": groups,
                "shares": register_shares(level, level_activity),
                "enables": sram_enables(level, seconds, level_activity),
                "seconds": seconds,
                "cycles": clock_cycles(level, level_activity[scopes[level.top][0]], "core_clk"),
                "counts": entry["counts"],
            }
    return results


class Window:
    def __init__(self, level, power):
        self.__dict__.update(level.__dict__)
        self.power = power


def phase_tables(level, windows, results, signed_totals, idle_phase):
    names = [entry["name"] for entry in windows]
    text = []

    rows = []
    units = sorted(signed_totals, key=lambda unit: -sum(signed_totals[unit].values()))
    sums = [0.0] * (len(names) + 1)
    for unit in units:
        values = [sum(signed_totals[unit].values())]
        values += [sum(results[(name, level.top)]["totals"].get(unit, {}).values()) for name in names]
        if all(abs(value) < 5e-7 for value in values):
            continue
        sums = [a + b for a, b in zip(sums, values)]
        rows.append([unit] + [milliwatts(value) for value in values])
    rows.append(["total"] + [milliwatts(value) for value in sums])
    text.append("Power by workload phase and unit (mW):\n\n"
                + rst_table(["Unit", "sign-off"] + names, rows))

    rows = []
    for kind in CLASSES + ["partition"]:
        values = [sum(row.get(kind, 0.0) for row in signed_totals.values())]
        values += [sum(row.get(kind, 0.0) for row in results[(name, level.top)]["totals"].values()) for name in names]
        if any(abs(value) > 5e-7 for value in values):
            rows.append([kind] + [milliwatts(value) for value in values])
    text.append("Power by workload phase and class (mW):\n\n"
                + rst_table(["Class", "sign-off"] + names, rows))

    # The idle phase prices a clocked edge that loads nothing, and the
    # first phase's edges without a load are counted at that price.
    header = ["Register group", "Flops"]
    for name in names:
        header += [f"{name} clk %", f"{name} load %", f"{name} mW"]
    header += [f"{names[0]} idle edges mW"]
    rows = []
    first = results[(names[0], level.top)]
    idle = results[(idle_phase, level.top)] if idle_phase in names else None
    for group in sorted(first["shares"], key=lambda group: -first["groups"].get(group, [0, 0.0])[1]):
        row = [group, first["groups"][group][0]]
        for name in names:
            edges, loads, cycles = results[(name, level.top)]["shares"][group]
            row += [f"{100 * edges / cycles:.1f}", f"{100 * loads / cycles:.1f}",
                    milliwatts(results[(name, level.top)]["groups"][group][1])]
        bound = ".."
        if idle is not None and idle["shares"][group][0] > 0:
            energy = idle["groups"][group][1] * idle["seconds"] / idle["shares"][group][0]
            edges, loads, _ = first["shares"][group]
            bound = milliwatts(energy * (edges - loads) / first["seconds"])
        rows.append(row + [bound])
    text.append("Clocked edges and loads of new data per flop and cycle of its clock:\n\n"
                + rst_table(header, rows))

    rows = []
    for key in sorted(first["enables"]):
        row = [key[0], key[1]]
        for name in names:
            entry = results[(name, level.top)]
            enabled = entry["enables"][key]
            if level.top == "acq_subband":
                bank, spectrum = needed_accesses(entry["counts"])
                needed = spectrum if "512x64" in level.instances[key[0]][0] else bank[key[1]]
                row += [f"{enabled:.0f}", f"{needed}"]
            else:
                row += [f"{enabled:.0f}", ".."]
        rows.append(row)
    header = ["SRAM", "Port"]
    for name in names:
        header += [f"{name} enabled", f"{name} needed"]
    text.append("Enabled and needed accesses of each SRAM port:\n\n" + rst_table(header, rows))
    return "\n\n".join(text) + "\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, blocks before the levels that hold them")
    parser.add_argument("--liberty", action="append", default=[], help="typical cell library")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed per level")
    parser.add_argument("--json", help="figures for later comparisons")
    parser.add_argument("--out", help="reStructuredText tables, else standard output")
    parser.add_argument("--windows", help="workload phases (power_windows.py)")
    parser.add_argument("--window-dir", help="one folder a phase with activity.saif and TOP.tsv")
    parser.add_argument("--idle-phase", default="k2_wait", help="phase that prices an idle clock edge")
    parser.add_argument("--scope", action="append", default=[],
                        help="TOP=SCOPE: an instance of the level in the activity, once for each")
    arguments = parser.parse_args()

    blocks = {}
    text = []
    figures = {}
    levels = []
    signed_totals = {}
    try:
        for run in arguments.runs:
            level = Level(run, arguments.liberty)
            levels.append(level)
            totals, counts, groups = level_tables(level, blocks)
            signed_totals[level.top] = totals
            measured, signed, difference = check_total(level, totals)
            blocks[level.top] = signed
            clock_count = sum(1 for kind in level.classes.values() if kind == "clock tree")
            gate_count = sum(1 for kind in level.classes.values() if kind == "clock gates")
            text.append(f"{level.top}\n{'-' * len(level.top)}\n")
            text.append(f"Sign-off run {run}: {signed * 1000:.3f} mW, the instances add up to "
                        f"{measured * 1000:.3f} mW ({100 * difference:+.4f}%). Clocks "
                        f"{', '.join(level.clocks)}: {len(level.clock_nets)} clock nets, "
                        f"{clock_count} clock-tree cells, {gate_count} clock gates.\n")
            text.append(class_table("Power by unit and class (mW):", totals, counts) + "\n")
            text.append("Register groups by power:\n\n" + group_table(level, groups, arguments.groups) + "\n")
            text.append("Clock-tree cells:\n\n" + clock_table(level) + "\n")
            figures[level.top] = {
                "run": run,
                "power_mw": signed * 1000,
                "units": {unit: {kind: value * 1000 for kind, value in row.items()} for unit, row in totals.items()},
                "groups": {group: {"flops": count, "mw": value * 1000} for group, (count, value) in groups.items()},
                "instances": {name: [level.units[name], level.classes[name]] for name in level.instances},
            }
        if arguments.windows:
            with open(arguments.windows) as source:
                windows = json.load(source)
            scopes = {}
            for entry in arguments.scope:
                top, _, scope = entry.partition("=")
                scopes.setdefault(top, []).append(scope)
            for level in levels:
                if level.top not in scopes:
                    raise Failure(f"no --scope for {level.top}")
            results = window_levels(levels, windows, arguments.window_dir, scopes)
            text.append("Workload phases\n---------------\n")
            text.append(rst_table(["Phase", "From (ns)", "To (ns)", "Cycles"],
                                  [[entry["name"], f"{entry['from_ns']:.3f}", f"{entry['to_ns']:.3f}",
                                    f"{results[(entry['name'], levels[-1].top)]['cycles']:.0f}"]
                                   for entry in windows]) + "\n")
            for level in levels:
                text.append(f"{level.top} by phase\n{'-' * (len(level.top) + 9)}\n")
                text.append(phase_tables(level, windows, results, signed_totals[level.top], arguments.idle_phase))
                figures[level.top]["phases"] = {
                    name: {"units": {unit: {kind: value * 1000 for kind, value in row.items()}
                                     for unit, row in results[(name, top)]["totals"].items()},
                           "shares": {group: list(values) for group, values in results[(name, top)]["shares"].items()},
                           "groups": {group: {"flops": count, "mw": value * 1000}
                                      for group, (count, value) in results[(name, top)]["groups"].items()},
                           "enables": {f"{key[0]}/{key[1]}": value for key, value in results[(name, top)]["enables"].items()},
                           "counts": results[(name, top)]["counts"],
                           "seconds": results[(name, top)]["seconds"]}
                    for (name, top) in results if top == level.top}
    except Failure as error:
        print(f"FAIL power table: {error}", file=sys.stderr)
        return 1

    output = "\n".join(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(output)
    else:
        print(output)
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(figures, out, indent=1)
    print("PASS power table: " + ", ".join(f"{top} {figure['power_mw']:.3f} mW" for top, figure in figures.items()),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

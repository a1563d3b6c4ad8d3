#!/usr/bin/env python3
# ===========================================================================
# metal_eco.py : DEF cut, hold, splice and compare of a metal-only ECO
# ===========================================================================

import argparse
import collections
import fnmatch
import hashlib
import json
import os
import re
import sys

HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


class EcoError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF: layers, vias and pin shapes of the masters
# ---------------------------------------------------------------------------

class Library:
    def __init__(self, paths, units=1000):
        self.units = units
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def scale(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        with open(path) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif keyword == "VIA" and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif keyword == "MACRO":
                index = self.read_macro(lines, index, words[1])
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
                name = words[-1] if keyword == "PROPERTYDEFINITIONS" else words[1]
                while index < len(lines) and lines[index][:2] != ["END", name]:
                    index += 1
                index += 1

    def read_layer(self, lines, index, name):
        layer = {"type": None, "width": 0}
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3:
                layer["width"] = self.scale(words[1])
            index += 1
        if name not in self.layers:
            self.order.append(name)
        self.layers[name] = layer
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines) and lines[index][:1] != ["END"]:
            words = lines[index]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(self.scale(value) for value in words[1:5])))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        while index < len(lines) and lines[index][:2] != ["END", name]:
            words = lines[index]
            if words[:1] == ["SIZE"]:
                macro["size"] = (self.scale(words[1]), self.scale(words[3]))
            elif words[:1] == ["ORIGIN"]:
                macro["origin"] = (self.scale(words[1]), self.scale(words[2]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                shapes = []
                layer = None
                index += 1
                while index < len(lines) and lines[index][:2] != ["END", pin]:
                    words = lines[index]
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, tuple(self.scale(value) for value in words[1:5])))
                    elif words[:1] == ["POLYGON"]:
                        values = [self.scale(value) for value in words[1:] if value != ";"]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index += 1
                macro["pins"][pin] = shapes
            elif words[:1] == ["OBS"]:
                while index < len(lines) and lines[index][:1] != ["END"]:
                    index += 1
            index += 1
        self.macros[name] = macro
        return index + 1

    def routing(self, name):
        return self.layers.get(name, {}).get("type") == "ROUTING"

    def via_layers(self, name):
        if name not in self.vias:
            raise EcoError("via %s is in no LEF" % name)
        return [layer for layer, _ in self.vias[name]]


# ---------------------------------------------------------------------------
# Orientation of instances and block pins
# ---------------------------------------------------------------------------

def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def orient_rect(rect, orient):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def instance_rect(rect, macro, location, orient):
    width, height = macro["size"]
    ox, oy = macro["origin"]
    rect = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
    moved = orient_rect(rect, orient)
    frame = orient_rect((0, 0, width, height), orient)
    dx, dy = location[0] - frame[0], location[1] - frame[1]
    return (moved[0] + dx, moved[1] + dy, moved[2] + dx, moved[3] + dy)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# ---------------------------------------------------------------------------
# DEF text, split into sections and net records
# ---------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING_START = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD) |NEW )")


class Net:
    def __init__(self, name, lines):
        self.name = name
        self.raw = "".join(lines)
        self.header = []
        self.wiring = []
        self.status = "ROUTED"
        for line in lines:
            match = WIRING_START.match(line)
            if match or self.wiring:
                if not match:
                    raise EcoError("net %s: wiring line not understood: %s" % (name, line.strip()))
                if match.group(2):
                    self.status = match.group(2)
                text = line[match.end():].rstrip("\n")
                if text.rstrip().endswith(";"):
                    text = text.rstrip()[:-1].rstrip()
                self.wiring.append(text)
            else:
                self.header.append(line)
        header = "".join(self.header)
        self.connections = [(inst, pin) for inst, pin in CONNECTION.findall(header.split("+")[0])]
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        self.rule = match.group(1) if match else None

    def text(self):
        header = "".join(self.header).rstrip("\n")
        if header.rstrip().endswith(";"):
            header = header.rstrip()[:-1].rstrip()
        if not self.wiring:
            return header + " ;\n"
        lines = [header + "\n"]
        for index, element in enumerate(self.wiring):
            lead = "      + %s " % self.status if index == 0 else "      NEW "
            tail = " ;\n" if index == len(self.wiring) - 1 else "\n"
            lines.append(lead + element + tail)
        return "".join(lines)


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()
        self.path = path
        self.rules = {}
        self.units = 1000
        self.sections = {}
        start = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3 and start is None:
                start = (words[0], number)
            elif words[0] == "END" and start is not None and words[1:2] == [start[0]]:
                self.sections[start[0]] = (start[1], number)
                start = None
        self.nets = collections.OrderedDict()
        first, last = self.sections["NETS"]
        record = []
        for line in self.lines[first + 1:last]:
            if line.startswith("    - ") and record:
                self.add_net(record)
                record = []
            record.append(line)
        if record:
            self.add_net(record)
        self.components = {}
        first, last = self.sections["COMPONENTS"]
        placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for line in self.lines[first + 1:last]:
            match = placed.match(line)
            if match:
                self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                   match.group(5))
        self.pins = self.read_pins()

    def add_net(self, record):
        name = record[0].split()[1]
        self.nets[name] = Net(name, record)

    def read_pins(self):
        pins = {}
        first, last = self.sections["PINS"]
        text = "".join(self.lines[first + 1:last])
        for chunk in text.split("\n    - "):
            chunk = chunk.strip()
            if chunk.startswith("- "):
                chunk = chunk[2:]
            if not chunk:
                continue
            name = chunk.split()[0]
            shapes = []
            for port in re.split(r"\+ PORT", chunk)[1:] or [chunk]:
                layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not placed:
                    continue
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for layer, x1, y1, x2, y2 in layers:
                    rect = orient_rect((int(x1), int(y1), int(x2), int(y2)), orient)
                    shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
            pins[name] = shapes
        return pins

    def nets_text(self, nets):
        first, last = self.sections["NETS"]
        body = [net.raw if isinstance(net, Net) and net.raw else net.text() for net in nets]
        return "".join(self.lines[:first]) + "NETS %d ;\n" % len(nets) + "".join(body) + "".join(self.lines[last:])


# ---------------------------------------------------------------------------
# Wiring elements as shapes and graph pieces
# ---------------------------------------------------------------------------

class Element:
    def __init__(self, text, library, rule_widths):
        self.text = text
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        index = 1
        taper = False
        if words[index:index + 1] == ["TAPER"]:
            taper = True
            index += 1
        points = []
        self.via = None
        self.patch = None
        previous = (None, None)
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                previous = (x, y)
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                self.patch = tuple(values)
                index += 7
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                raise EcoError("wiring form %s is not handled: %s" % (word, text))
            else:
                self.via = word
                index += 1
        self.points = points
        width = library.layers.get(self.layer, {}).get("width", 0)
        if not taper and self.layer in rule_widths:
            width = rule_widths[self.layer]
        self.width = width
        self.shapes = []
        self.nodes = []
        x, y = points[0][0], points[0][1]
        if self.via:
            if len(points) != 1:
                raise EcoError("via after a path is not handled: %s" % text)
            routing = [layer for layer in library.via_layers(self.via) if library.routing(layer)]
            for layer, rect in library.vias[self.via]:
                self.shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
            self.nodes = [(layer, x, y) for layer in routing]
            self.kind = "via"
        elif self.patch:
            dx1, dy1, dx2, dy2 = self.patch
            self.shapes.append((self.layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            self.nodes = [(self.layer, x, y)]
            self.kind = "patch"
        elif len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            if x1 != x2 and y1 != y2:
                raise EcoError("diagonal wire is not handled: %s" % text)
            half = width // 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                rect = (x1 - e1, y1 - half, x2 + e2, y2 + half)
            else:
                rect = (x1 - half, y1 - e1, x2 + half, y2 + e2)
            self.shapes.append((self.layer, rect))
            self.nodes = [(self.layer, x1, y1), (self.layer, x2, y2)]
            self.kind = "wire"
        else:
            raise EcoError("wiring form is not handled: %s" % text)

    def layers(self):
        return sorted({layer for layer, _ in self.shapes} | {self.layer})

    def length(self):
        if self.kind != "wire":
            return 0
        (x1, y1), (x2, y2) = [(node[1], node[2]) for node in self.nodes]
        return abs(x2 - x1) + abs(y2 - y1)


def rule_widths(design, name):
    if not name:
        return {}
    if name not in design.rules:
        widths = {}
        match = re.search(r"- %s\n(.*?);" % re.escape(name), "".join(design.lines), re.S)
        if match:
            for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(1)):
                widths[layer] = int(width)
        design.rules[name] = widths
    return design.rules[name]


class Wiring:
    """Graph of a net's wiring: points are nodes, wire pieces and vias are edges."""

    def __init__(self, design, library, net, terminals):
        widths = rule_widths(design, net.rule)
        self.elements = [Element(text, library, widths) for text in net.wiring]
        self.terminals = terminals
        points = collections.defaultdict(set)
        for element in self.elements:
            for layer, x, y in element.nodes:
                points[layer].add((x, y))
        self.pieces = []
        for number, element in enumerate(self.elements):
            if element.kind == "wire":
                (layer, x1, y1), (_, x2, y2) = element.nodes
                inner = sorted(p for p in points[layer]
                               if (x1 == x2 == p[0] and y1 <= p[1] <= y2) or (y1 == y2 == p[1] and x1 <= p[0] <= x2))
                for first, second in zip(inner, inner[1:]):
                    self.pieces.append((number, (layer,) + first, (layer,) + second))
            elif element.kind == "via":
                self.pieces.append((number, element.nodes[0], element.nodes[-1]))
            else:
                self.pieces.append((number, element.nodes[0], element.nodes[0]))
        self.anchors = collections.defaultdict(set)
        for name, shapes in terminals.items():
            for index, (number, first, second) in enumerate(self.pieces):
                for layer, rect in self.piece_shapes(index):
                    if any(layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in shapes):
                        for node in (first, second):
                            if node[0] == layer:
                                self.anchors[node].add(name)

    def piece_shapes(self, index):
        number, first, second = self.pieces[index]
        element = self.elements[number]
        if element.kind != "wire":
            return element.shapes
        layer, rect = element.shapes[0]
        half = element.width // 2
        low = rect[:2] if first == element.nodes[0] else (first[1] - half, first[2] - half)
        high = rect[2:] if second == element.nodes[1] else (second[1] + half, second[2] + half)
        if first[2] == second[2]:
            return [(layer, (low[0], rect[1], high[0], rect[3]))]
        return [(layer, (rect[0], low[1], rect[2], high[1]))]

    def components(self):
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent.setdefault(parent[item], parent[item])
                item = parent[item]
            return item

        def join(first, second):
            parent[find(first)] = find(second)

        for index, (number, first, second) in enumerate(self.pieces):
            join(first, second)
            for node in (first, second):
                for name in self.anchors.get(node, ()):
                    join(node, ("terminal", name))
        for name in self.terminals:
            find(("terminal", name))
        groups = collections.defaultdict(set)
        for item in list(parent):
            groups[find(item)].add(item)
        return list(groups.values())

    def cut(self, pin):
        """Pieces left once the branch that reached only PIN is removed."""
        alive = set(range(len(self.pieces)))
        at_node = collections.defaultdict(set)
        for index, (number, first, second) in enumerate(self.pieces):
            at_node[first].add(index)
            at_node[second].add(index)
        work = [node for node, names in self.anchors.items() if pin in names]
        while work:
            node = work.pop()
            if self.anchors.get(node, set()) - {pin}:
                continue
            edges = [index for index in at_node[node] if index in alive and self.pieces[index][1] != self.pieces[index][2]]
            if len(edges) > 1:
                continue
            for index in list(at_node[node]):
                if index in alive:
                    alive.discard(index)
                    number, first, second = self.pieces[index]
                    work.append(second if first == node else first)
        return alive

    def rebuild(self, alive):
        """Wiring text of the surviving pieces; cut wires end at their last piece."""
        kept = collections.defaultdict(list)
        for index in alive:
            kept[self.pieces[index][0]].append(index)
        texts = []
        removed = []
        for number, element in enumerate(self.elements):
            pieces = [index for index, piece in enumerate(self.pieces) if piece[0] == number]
            survivors = kept.get(number, [])
            if len(survivors) == len(pieces):
                texts.append(element.text)
                continue
            if not survivors:
                removed.append(element.text)
                continue
            runs = []
            for index in sorted(survivors):
                first, second = self.pieces[index][1], self.pieces[index][2]
                if runs and runs[-1][1] == first:
                    runs[-1][1] = second
                else:
                    runs.append([first, second])
            removed.append(element.text)
            for first, second in runs:
                start = self.end_text(element, first)
                end = self.end_text(element, second)
                texts.append("%s ( %s ) ( %s )" % (element.layer, start, end))
        return texts, removed

    @staticmethod
    def end_text(element, node):
        for x, y, extension in element.points:
            if (x, y) == (node[1], node[2]) and extension is not None:
                return "%d %d %d" % (x, y, extension)
        return "%d %d" % (node[1], node[2])


def terminal_shapes(design, library, net):
    shapes = {}
    for inst, pin in net.connections:
        if inst == "PIN":
            shapes["PIN/" + pin] = design.pins.get(pin, [])
            continue
        if inst not in design.components:
            raise EcoError("net %s: instance %s is not placed" % (net.name, inst))
        master, location, orient = design.components[inst]
        macro = library.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            raise EcoError("net %s: pin %s of %s is in no LEF" % (net.name, pin, master))
        shapes[inst + "/" + pin] = [(layer, instance_rect(rect, macro, location, orient))
                                    for layer, rect in macro["pins"][pin]]
    return shapes


def net_state(design, library, net):
    wiring = Wiring(design, library, net, terminal_shapes(design, library, net))
    groups = wiring.components()
    pins = [name for name in wiring.terminals]
    holding = [group for group in groups if any(item[0] == "terminal" for item in group)]
    floating = [group for group in groups if not any(item[0] == "terminal" for item in group)]
    return wiring, pins, holding, floating


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] != "connect" or len(words) != 4:
                raise EcoError("%s:%d: expected 'connect INSTANCE PIN NET'" % (path, number))
            edits.append(tuple(words[1:]))
    return edits


def touched_nets(source, edited, edits):
    """Old and new nets of every moved pin, from the two connectivities."""
    def pin_nets(design):
        owners = {}
        for net in design.nets.values():
            for inst, pin in net.connections:
                owners[(inst, pin)] = net.name
        return owners

    before, after = pin_nets(source), pin_nets(edited)
    moves = []
    for inst, pin, net in edits:
        if after.get((inst, pin)) != net:
            raise EcoError("edited design has %s/%s on %s, not %s" % (inst, pin, after.get((inst, pin)), net))
        moves.append({"pin": inst + "/" + pin, "old": before.get((inst, pin)), "new": net})
    return moves


def step_cut(arguments):
    library = Library(arguments.lefs)
    source = Design(arguments.input)
    edited = Design(arguments.edited)
    moves = touched_nets(source, edited, read_edits(arguments.edits))

    # placement must be untouched
    if source.components != edited.components:
        raise EcoError("the edit session changed the placement")
    first, last = source.sections["COMPONENTS"]
    first_edit, last_edit = edited.sections["COMPONENTS"]
    if source.lines[first:last + 1] != edited.lines[first_edit:last_edit + 1]:
        raise EcoError("the edit session changed the COMPONENTS section")

    # cut each old net back from its moved pins
    removed = collections.defaultdict(list)
    cut_nets = {}
    rerouted = set()
    for old in sorted({move["old"] for move in moves if move["old"]}):
        net = source.nets[old]
        pins = [move["pin"] for move in moves if move["old"] == old]
        # A spare cluster's tie net runs over the inputs it still holds, and
        # its kept wiring left a freed input with no access for the router.
        # Such a net is routed afresh.
        if any(fnmatch.fnmatch(old, pattern) for pattern in arguments.reroute):
            held = [text for text in net.wiring
                    if set(Element(text, library, rule_widths(source, net.rule)).layers()) & set(HELD_LAYERS)]
            if held:
                raise EcoError("net %s: routing it afresh would remove wiring on a held layer: %s" % (old, held[0]))
            cut_nets[old] = []
            removed[old] = list(net.wiring)
            rerouted.add(old)
            continue
        terminals = terminal_shapes(source, library, net)
        wiring = Wiring(source, library, net, terminals)
        alive = set(range(len(wiring.pieces)))
        for pin in pins:
            alive &= wiring.cut(pin)
            for node in list(wiring.anchors):
                wiring.anchors[node] = wiring.anchors[node] - {pin}
        texts, gone = wiring.rebuild(alive)
        for index in alive:
            for layer, rect in wiring.piece_shapes(index):
                for pin in pins:
                    if any(layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in terminals[pin]):
                        raise EcoError("net %s: wiring that stays still reaches %s" % (old, pin))
        held = [text for text in gone if set(Element(text, library, {}).layers()) & set(HELD_LAYERS)]
        if held:
            raise EcoError("net %s: the cut would remove wiring on a held layer: %s" % (old, held[0]))
        cut_nets[old] = texts
        removed[old] = gone

    # patched nets: the edited connectivity, the old wiring less the cuts
    names = set(cut_nets) | {move["new"] for move in moves}
    nets = []
    for name, net in edited.nets.items():
        if name in names:
            patched = Net(name, [line for line in net.header])
            patched.raw = ""
            patched.wiring = cut_nets.get(name, source.nets[name].wiring if name in source.nets else [])
            nets.append(patched)
        else:
            nets.append(source.nets[name])
    dropped = [name for name in source.nets if name not in edited.nets]
    # Only nets that gain a pin are routed. A net that only loses pins is
    # cut and then held like every other net, since its kept wiring may run
    # on the layers above the router's, where the router would take it apart.
    routed = sorted(({move["new"] for move in moves} | rerouted) & set(edited.nets))
    state = {"moves": moves, "touched": sorted(n for n in names if n in edited.nets), "routed": routed,
             "dropped": dropped, "removed": removed}
    with open(os.path.join(arguments.work, "cut.def"), "w") as handle:
        handle.write(source.nets_text(nets))
    with open(os.path.join(arguments.work, "eco.json"), "w") as handle:
        json.dump(state, handle, indent=1)
    for old, gone in sorted(removed.items()):
        print("metal_eco: cut %d wiring elements of %s" % (len(gone), old))


def held_text(net, elements):
    header = "".join(net.header).split("+ USE")[0].rstrip().rstrip(";").rstrip()
    use = re.search(r"\+ USE (\S+)", "".join(net.header))
    lines = [header + (" + USE %s" % use.group(1) if use else "") + "\n"]
    vias = []
    for element in elements:
        if element.kind == "via":
            vias.append("%s 0 ( %d %d ) %s" % (element.layer, element.nodes[0][1], element.nodes[0][2], element.via))
        else:
            for layer, rect in element.shapes:
                if (rect[2] - rect[0]) % 2 and (rect[3] - rect[1]) % 2:
                    rect = even_rect(layer, rect, elements)
                lines.append("      + RECT %s ( %d %d ) ( %d %d )\n" % ((layer,) + rect))
    for index, via in enumerate(vias):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + via + "\n")
    lines.append("    ;\n")
    return "".join(lines)


# The reader of the router takes no special RECT whose sides are both odd in
# database units (metal patches of 5 nm). Such a patch is grown by one
# manufacturing grid step into metal of its own net, so that the held shape
# is exactly the real one; where no side lies on its own metal it is grown
# outwards, which keeps new wires clear of it.
def even_rect(layer, rect, elements):
    x1, y1, x2, y2 = rect
    grown = [(x1 - 5, y1, x2, y2), (x1, y1, x2 + 5, y2), (x1, y1 - 5, x2, y2), (x1, y1, x2, y2 + 5)]
    strips = [(x1 - 5, y1, x1, y2), (x2, y1, x2 + 5, y2), (x1, y1 - 5, x2, y1), (x1, y2, x2, y2 + 5)]
    for candidate, strip in zip(grown, strips):
        for element in elements:
            for other_layer, other in element.shapes:
                if other_layer == layer and other[0] <= strip[0] and other[1] <= strip[1] and \
                        strip[2] <= other[2] and strip[3] <= other[3]:
                    even_rect.inside += 1
                    return candidate
    even_rect.outside += 1
    return grown[1]


even_rect.inside = 0
even_rect.outside = 0


def step_hold(arguments):
    library = Library(arguments.lefs)
    design = Design(os.path.join(arguments.work, "cut.def"))
    with open(os.path.join(arguments.work, "eco.json")) as handle:
        state = json.load(handle)
    touched = set(state["routed"])

    # Every other net is held as special wiring. A routed net keeps its own
    # wiring as regular wiring: held as special wiring, even of its own name,
    # it shut the router out of the net's pins, and a net both special and
    # regular was left unrouted.
    special = []
    regular = []
    for name, net in design.nets.items():
        elements = [Element(text, library, rule_widths(design, net.rule)) for text in net.wiring]
        if name not in touched:
            special.append(held_text(net, elements))
            continue
        regular.append(net.text())
    first, last = design.sections["SPECIALNETS"]
    count = int(design.lines[first].split()[1])
    power = "".join(design.lines[first + 1:last])
    nets_first, nets_last = design.sections["NETS"]
    text = ("".join(design.lines[:first]) + "SPECIALNETS %d ;\n" % (count + len(special)) + power + "".join(special) +
            "".join(design.lines[last:nets_first]) + "NETS %d ;\n" % len(regular) + "".join(regular) +
            "".join(design.lines[nets_last:]))
    with open(os.path.join(arguments.work, "scratch.def"), "w") as handle:
        handle.write(text)
    print("metal_eco: %d nets held, %d routed in the scratch session" % (len(special), len(regular)))
    print("metal_eco: odd patches grown into own metal %d, outwards %d" % (even_rect.inside, even_rect.outside))


def subtract(rect, others):
    """Parts of RECT that no rectangle of OTHERS covers."""
    left = [rect]
    for other in others:
        pieces = []
        for x1, y1, x2, y2 in left:
            if not (other[0] < x2 and x1 < other[2] and other[1] < y2 and y1 < other[3]):
                pieces.append((x1, y1, x2, y2))
                continue
            if x1 < other[0]:
                pieces.append((x1, y1, other[0], y2))
            if other[2] < x2:
                pieces.append((other[2], y1, x2, y2))
            low, high = max(x1, other[0]), min(x2, other[2])
            if y1 < other[1]:
                pieces.append((low, y1, high, other[1]))
            if other[3] < y2:
                pieces.append((low, other[3], high, y2))
        left = pieces
    return left


def covered(element, shapes):
    if element.kind == "via":
        return ("via", element.via, element.nodes[0][1:]) in shapes
    return all(not subtract(rect, shapes.get(layer, [])) for layer, rect in element.shapes)


def shape_index(elements):
    shapes = collections.defaultdict(list)
    for element in elements:
        if element.kind == "via":
            shapes[("via", element.via, element.nodes[0][1:])] = True
        else:
            for layer, rect in element.shapes:
                shapes[layer].append(rect)
    return shapes


def special_shapes(design):
    """Held shapes of a scratch DEF: rectangles and vias of every special net."""
    first, last = design.sections["SPECIALNETS"]
    shapes = collections.defaultdict(set)
    name = None
    for line in design.lines[first + 1:last]:
        words = line.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "-":
            name = words[1]
            continue
        if words[0] == "+" and words[1] == "RECT":
            shapes[name].add((words[2],) + tuple(int(value) for value in words[3:7]))
        elif words[0] in ("+", "NEW"):
            body = words[2:] if words[0] == "+" else words[1:]
            body = " ".join(body)
            body = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+|;", " ", body).split()
            layer, half = body[0], int(body[1]) // 2
            points = []
            for word in body[2:]:
                if re.match(r"^-?\d+$|^\*$", word):
                    points.append(word)
                else:
                    x, y = points[-2:]
                    shapes[name].add((word, layer, int(x), int(y)))
            coordinates = []
            for x, y in zip(points[0::2], points[1::2]):
                x = coordinates[-1][0] if x == "*" else int(x)
                y = coordinates[-1][1] if y == "*" else int(y)
                coordinates.append((x, y))
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                if y1 == y2:
                    shapes[name].add((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                else:
                    shapes[name].add((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    return shapes


def step_splice(arguments):
    library = Library(arguments.lefs)
    with open(os.path.join(arguments.work, "eco.json")) as handle:
        state = json.load(handle)
    design = Design(os.path.join(arguments.work, "cut.def"))
    scratch = Design(os.path.join(arguments.work, "scratch.def"))
    routed = Design(arguments.routed)

    # the router must have left the held wiring where it was
    before, after = special_shapes(scratch), special_shapes(routed)
    moved = [name for name in before if before[name] != after.get(name)]
    if moved:
        raise EcoError("held wiring changed in the scratch session: %s" % " ".join(moved[:10]))

    # new wiring: what the routed net holds beyond its kept wiring
    allowed = set(library.order[:library.order.index(arguments.top_layer) + 1])
    nets = []
    added = {}
    for name, net in design.nets.items():
        if name not in state["routed"]:
            nets.append(net)
            continue
        widths = rule_widths(design, net.rule)
        kept = [Element(text, library, widths) for text in net.wiring]
        wiring = [Element(text, library, widths) for text in routed.nets[name].wiring]
        routed_shapes = shape_index(wiring)
        lost = [element.text for element in kept if not covered(element, routed_shapes)]
        kept_shapes = shape_index(kept)
        new = [element for element in wiring if not covered(element, kept_shapes)]
        above = [element.text for element in wiring if not set(element.layers()) <= allowed]
        if above:
            raise EcoError("net %s: wiring above %s after routing: %s" % (name, arguments.top_layer, above[0].strip()))
        # The router routes a net that gains a pin as a whole, and can move
        # some of its kept wiring on the way. Such a net lies below the top
        # layer, so the routed wiring replaces it whole.
        patched = Net(name, net.header)
        patched.raw = ""
        if lost:
            patched.wiring = [element.text.strip() for element in wiring]
            print("metal_eco: %s routed whole, %d of %d kept elements changed" % (name, len(lost), len(kept)))
        else:
            patched.wiring = net.wiring + [element.text.strip() for element in new]
        nets.append(patched)
        added[name] = [element.text.strip() for element in new]
        print("metal_eco: spliced %d wiring elements into %s" % (len(new), name))
    with open(arguments.output, "w") as handle:
        handle.write(design.nets_text(nets))
    state["added"] = added
    with open(os.path.join(arguments.work, "eco.json"), "w") as handle:
        json.dump(state, handle, indent=1)


# ---------------------------------------------------------------------------
# Report and comparison
# ---------------------------------------------------------------------------

def layer_totals(texts, library):
    totals = collections.OrderedDict()
    for text in texts:
        element = Element(text, library, {})
        key = element.via if element.kind == "via" else element.layer
        count, length = totals.get(key, (0, 0))
        totals[key] = (count + 1, length + element.length())
    return totals


def held_digest(design, library, names):
    digests = {}
    for layer in HELD_LAYERS:
        digest = hashlib.sha256()
        count = 0
        for name in names:
            if name not in design.nets:
                continue
            for text in design.nets[name].wiring:
                if layer in Element(text, library, {}).layers():
                    digest.update((name + " " + text + "\n").encode())
                    count += 1
        digests[layer] = (count, digest.hexdigest()[:16])
    return digests


def step_check(arguments):
    library = Library(arguments.lefs)
    source = Design(arguments.input)
    result = Design(arguments.output)
    with open(os.path.join(arguments.work, "eco.json")) as handle:
        state = json.load(handle)
    touched = state["touched"]
    faults = []
    print("=" * 75)
    print("Metal-only ECO: %s" % arguments.output)
    print("=" * 75)

    # sections outside the nets
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        first, last = source.sections[section]
        first_out, last_out = result.sections[section]
        same = source.lines[first:last + 1] == result.lines[first_out:last_out + 1]
        print("%-12s %s" % (section, "unchanged" if same else "CHANGED"))
        if not same:
            faults.append("section %s changed" % section)
    first, _ = source.sections["COMPONENTS"]
    first_out, _ = result.sections["COMPONENTS"]
    head_same = [line for line in source.lines[:first] if not line.startswith("#")] == \
        [line for line in result.lines[:first_out] if not line.startswith("#")]
    print("%-12s %s" % ("header", "unchanged" if head_same else "CHANGED"))
    if not head_same:
        faults.append("header changed")

    # untouched nets byte for byte
    names = [name for name in source.nets if name not in touched and name not in state["dropped"]]
    changed = [name for name in names if name not in result.nets or result.nets[name].raw != source.nets[name].raw]
    extra = [name for name in result.nets if name not in source.nets and name not in touched]
    print("untouched    %d nets, %d changed, %d unexpected" % (len(names), len(changed), len(extra)))
    if changed or extra:
        faults.append("untouched nets changed: %s" % " ".join((changed + extra)[:10]))

    # held layers over every net
    all_names = sorted(set(source.nets) | set(result.nets))
    before = held_digest(source, library, all_names)
    after = held_digest(result, library, all_names)
    print()
    print("%-10s %10s %18s %10s %18s  %s" % ("Layer", "Input", "Digest", "Output", "Digest", "Result"))
    for layer in HELD_LAYERS:
        same = before[layer] == after[layer]
        print("%-10s %10d %18s %10d %18s  %s" % (layer, before[layer][0], before[layer][1], after[layer][0],
                                                after[layer][1], "unchanged" if same else "CHANGED"))
        if not same:
            faults.append("held layer %s changed" % layer)

    # touched nets: wiring removed and added, by layer
    print()
    print("%-40s %-12s %8s %10s %8s %10s" % ("Net", "Layer", "Removed", "um", "Added", "um"))
    for name in touched + state["dropped"]:
        old = source.nets[name].wiring if name in source.nets else []
        new = result.nets[name].wiring if name in result.nets else []
        gone = list((collections.Counter(old) - collections.Counter(new)).elements())
        came = list((collections.Counter(new) - collections.Counter(old)).elements())
        removed, added = layer_totals(gone, library), layer_totals(came, library)
        for layer in sorted(set(removed) | set(added)):
            print("%-40s %-12s %8d %10.2f %8d %10.2f" % (name, layer, removed.get(layer, (0, 0))[0],
                                                          removed.get(layer, (0, 0))[1] / source.units,
                                                          added.get(layer, (0, 0))[0],
                                                          added.get(layer, (0, 0))[1] / source.units))
        if name in state["dropped"] and name in result.nets:
            faults.append("net %s should be gone" % name)

    # connectivity of the touched nets
    print()
    print("%-40s %6s %6s %9s  %s" % ("Net", "Pins", "Parts", "Floating", "Result"))
    for name in touched:
        net = result.nets[name]
        wiring, pins, holding, floating = net_state(result, library, net)
        joined = len(holding) == 1
        print("%-40s %6d %6d %9d  %s" % (name, len(pins), len(holding), len(floating),
                                         "connected" if joined and not floating else "OPEN"))
        if not joined:
            faults.append("net %s is open: %s" % (name, " | ".join(
                " ".join(sorted(item[1] for item in group if item[0] == "terminal")) for group in holding)))
        if floating:
            faults.append("net %s has %d floating wire parts" % (name, len(floating)))
        for move in state["moves"]:
            if move["new"] == name and not any(("terminal", move["pin"]) in group for group in holding[:1]):
                faults.append("pin %s is not joined to %s" % (move["pin"], name))
    # the DEF as the router reads it back
    if arguments.readback:
        readback = Design(arguments.readback)
        differ = [name for name in set(result.nets) | set(readback.nets)
                  if name not in result.nets or name not in readback.nets or
                  sorted(result.nets[name].connections) != sorted(readback.nets[name].connections) or
                  sorted(text.strip() for text in result.nets[name].wiring) !=
                  sorted(text.strip() for text in readback.nets[name].wiring)]
        print("read back    %d nets, %d differ" % (len(readback.nets), len(differ)))
        if differ:
            faults.append("nets differ once read back: %s" % " ".join(sorted(differ)[:10]))

    # the router's own check of the scratch session
    print()
    for path in arguments.drc:
        with open(path) as handle:
            count = sum(1 for line in handle if line.startswith("violation type"))
        print("DRC %-50s %d violations" % (os.path.basename(path), count))
        if count:
            faults.append("%d DRC violations in %s" % (count, path))
    print()
    for fault in faults:
        print("FAIL: %s" % fault)
    print("metal_eco: %s" % ("PASS" if not faults else "FAIL (%d)" % len(faults)))
    return 1 if faults else 0


def step_survey(arguments):
    library = Library(arguments.lefs)
    design = Design(arguments.input)
    names = arguments.nets or list(design.nets)
    opened = 0
    for name in names:
        net = design.nets[name]
        if not net.wiring:
            continue
        try:
            _, pins, holding, floating = net_state(design, library, net)
        except EcoError as error:
            print("%s: %s" % (name, error))
            opened += 1
            continue
        if len(holding) != 1 or floating:
            opened += 1
            print("%s: %d pins in %d parts, %d floating" % (name, len(pins), len(holding), len(floating)))
    print("metal_eco: %d of %d nets not seen as one part" % (opened, len(names)))
    return 1 if opened else 0


def step_high(arguments):
    library = Library(arguments.lefs)
    design = Design(arguments.input)
    allowed = set(library.order[:library.order.index(arguments.top_layer) + 1])
    high = []
    for name, net in design.nets.items():
        widths = rule_widths(design, net.rule)
        for text in net.wiring:
            if not set(Element(text, library, widths).layers()) <= allowed:
                high.append(name)
                break
    with open(arguments.output, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(high)))
    print("metal_eco: %d of %d nets have wiring above %s" % (len(high), len(design.nets), arguments.top_layer))


def main():
    parser = argparse.ArgumentParser(description="DEF work of a metal-only ECO")
    steps = parser.add_subparsers(dest="step", required=True)
    cut = steps.add_parser("cut")
    cut.add_argument("--input", required=True)
    cut.add_argument("--edited", required=True)
    cut.add_argument("--edits", required=True)
    cut.add_argument("--work", required=True)
    cut.add_argument("--lefs", nargs="+", required=True)
    cut.add_argument("--reroute", nargs="*", default=[])
    hold = steps.add_parser("hold")
    hold.add_argument("--work", required=True)
    hold.add_argument("--lefs", nargs="+", required=True)
    splice = steps.add_parser("splice")
    splice.add_argument("--work", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--output", required=True)
    splice.add_argument("--lefs", nargs="+", required=True)
    splice.add_argument("--top-layer", default="Metal4")
    check = steps.add_parser("check")
    check.add_argument("--input", required=True)
    check.add_argument("--output", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--lefs", nargs="+", required=True)
    check.add_argument("--drc", nargs="*", default=[])
    check.add_argument("--readback")
    high = steps.add_parser("high")
    high.add_argument("--input", required=True)
    high.add_argument("--lefs", nargs="+", required=True)
    high.add_argument("--top-layer", default="Metal4")
    high.add_argument("--output", required=True)
    survey = steps.add_parser("survey")
    survey.add_argument("--input", required=True)
    survey.add_argument("--lefs", nargs="+", required=True)
    survey.add_argument("--nets", nargs="*")
    arguments = parser.parse_args()
    try:
        code = {"cut": step_cut, "hold": step_hold, "splice": step_splice, "check": step_check,
                "high": step_high, "survey": step_survey}[arguments.step](arguments)
    except EcoError as error:
        print("metal_eco: ERROR: %s" % error, file=sys.stderr)
        return 1
    return code or 0


if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# handoff_hold.py : timing model's input hold raised to the netlist's
# ===========================================================================

import argparse
import decimal
import fnmatch
import math
import os
import re
import sys

GENERATOR = "handoff_hold.py"


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Hold arcs of a timing session
# ---------------------------------------------------------------------------

# Each line reads: hold RAMP PORT DATA_EDGE CLOCK_PORT CLOCK_EDGE SLACK
def read_arcs(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    arcs = {}
    with open(path) as session:
        for number, line in enumerate(session, 1):
            words = line.split()
            if not words or words[0] != "hold":
                continue
            if len(words) != 7 or words[3] not in ("rise", "fall") or words[5] not in ("rise", "fall"):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            arcs[tuple(words[1:6])] = float(words[6])
    if not arcs:
        raise Failure(f"{path} holds no hold arcs")
    return arcs


def exempt(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


# optimism: model slack less netlist slack of every arc at every ramp, the
# worst ramp kept
def optimism(netlist, model, patterns):
    failures = []
    ramps = sorted({key[0] for key in model})
    if ramps != sorted({key[0] for key in netlist}):
        failures.append(f"ramps differ, {' '.join(ramps)} in the model, "
                        f"{' '.join(sorted({key[0] for key in netlist}))} in the netlist")
    worst = {}
    for key in sorted(set(netlist) | set(model)):
        ramp, arc = key[0], key[1:]
        if exempt(arc[0], patterns):
            continue
        if key not in model:
            failures.append(f"{describe(arc)} at ramp {ramp} has a hold slack in the netlist and none in the model")
            continue
        if key not in netlist:
            failures.append(f"{describe(arc)} at ramp {ramp} has a hold slack in the model and none in the netlist")
            continue
        difference = model[key] - netlist[key]
        if arc not in worst or difference > worst[arc][0]:
            worst[arc] = (difference, ramp, netlist[key], model[key])
    if not worst:
        failures.append("no hold arc of an input port to compare")
    return worst, failures


def describe(arc):
    port, data, clock, edge = arc
    return f"{port} ({data} at {clock} {edge})"


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"line {line}: cannot read '{text[position:position + 20]}'")
        if match.lastgroup not in ("space", "comment"):
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Node:
    def __init__(self, name, arguments, start):
        self.name = name
        self.arguments = arguments
        self.start = start
        self.children = []
        self.value = None

    def attribute(self, name):
        for child in self.children:
            if child.name == name and child.value is not None:
                return child.value.strip('"')
        return None

    def groups(self, *names):
        return [child for child in self.children if child.name in names and child.value is None]


# Statements are groups (name (arguments) { ... }), simple attributes
# (name : value ;) and complex attributes (name (arguments) ;).
def parse(tokens, index, parent):
    while index < len(tokens):
        kind, text, start, _ = tokens[index]
        if text == "}":
            return index + 1
        if kind != "word":
            raise Failure(f"unexpected '{text}' at offset {start}")
        node = Node(text, [], start)
        parent.children.append(node)
        index += 1
        if index < len(tokens) and tokens[index][1] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index][1] != ";":
                value.append(tokens[index][1])
                index += 1
            node.value = " ".join(value)
            index += 1
        elif index < len(tokens) and tokens[index][1] == "(":
            index += 1
            while index < len(tokens) and tokens[index][1] != ")":
                if tokens[index][1] != ",":
                    node.arguments.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][1] == "{":
                index = parse(tokens, index + 1, node)
            else:
                node.value = " ".join(token[1] for token in node.arguments)
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
        else:
            raise Failure(f"statement {text} at offset {start} has neither ':' nor '('")
    return index


def libraries(text):
    root = Node("file", [], 0)
    parse(tokenize(text), 0, root)
    return root.groups("library")


def names(node):
    return [name.strip() for argument in node.arguments for name in argument[1].strip('"').split(",") if name.strip()]


# hold_tables: (port, data edge, clock port, clock edge, values node) of
# every hold table of an input pin
def hold_tables(root):
    tables = []

    def visit(node, direction):
        if node.name in ("bus", "bundle"):
            direction = node.attribute("direction") or direction
            for timing in node.groups("timing"):
                if (timing.attribute("timing_type") or "").startswith("hold_"):
                    raise Failure(f"{node.name} {' '.join(names(node))} holds a hold table of its own")
        if node.name == "pin":
            direction = node.attribute("direction") or direction
            if direction == "input":
                for timing in node.groups("timing"):
                    edge = {"hold_rising": "rise", "hold_falling": "fall"}.get(timing.attribute("timing_type"))
                    if not edge:
                        continue
                    clocks = (timing.attribute("related_pin") or "").split()
                    if not clocks:
                        raise Failure(f"a hold table of pin {' '.join(names(node))} has no related_pin")
                    for constraint in timing.groups("rise_constraint", "fall_constraint"):
                        data = constraint.name.split("_")[0]
                        for values in (child for child in constraint.children if child.name == "values"):
                            for port in names(node):
                                for clock in clocks:
                                    tables.append((port, data, clock, edge, values))
            return
        for child in node.children:
            if child.value is None:
                visit(child, direction)

    visit(root, None)
    return tables


NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


# early_tables: (port, values nodes) of the early clock-to-output arc of
# every output pin, the one of its clock arcs with the least delay
def early_tables(root):
    tables = []

    def first_value(timing):
        for table in timing.groups("cell_rise"):
            for values in (child for child in table.children if child.name == "values"):
                found = NUMBER.search(values.arguments[0][1]) if values.arguments else None
                if found:
                    return float(found.group())
        return None

    def visit(node):
        if node.name == "pin":
            if node.attribute("direction") == "output":
                arcs = {}
                for timing in node.groups("timing"):
                    if timing.attribute("timing_type") in ("rising_edge", "falling_edge"):
                        key = (timing.attribute("related_pin"), timing.attribute("timing_type"))
                        arcs.setdefault(key, []).append(timing)
                for key, timings in arcs.items():
                    if len(timings) < 2:
                        continue
                    ordered = sorted(timings, key=lambda timing: first_value(timing) or 0.0)
                    for side, timing in (("min", ordered[0]), ("max", ordered[-1])):
                        nodes = [values for table in timing.groups("cell_rise", "cell_fall")
                                 for values in table.children if values.name == "values"]
                        for port in names(node):
                            tables.append((port, side, nodes))
            return
        for child in node.children:
            if child.value is None:
                visit(child)

    visit(root)
    return tables


def port_slacks(path, side):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "port" and fields[1] == side:
                slacks[fields[2]] = float(fields[3])
    return slacks


def raised(string, amount):
    return NUMBER.sub(lambda match: format(decimal.Decimal(match.group()) + amount, "f"), string)


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def raise_tables(arguments):
    with open(arguments.liberty) as source:
        text = source.read()
    if GENERATOR in text:
        raise Failure(f"{arguments.liberty} was already raised by {GENERATOR}, write the model again")
    found = libraries(text)
    if len(found) != 1:
        raise Failure(f"{arguments.liberty} holds {len(found)} library groups")
    tables = hold_tables(found[0])

    model_arcs = read_arcs(arguments.model)
    worst, failures = optimism(read_arcs(arguments.netlist), model_arcs, arguments.exempt)
    for port, data, clock, edge, _ in tables:
        if not exempt(port, arguments.exempt) and (port, data, clock, edge) not in worst:
            failures.append(f"the hold table of {describe((port, data, clock, edge))} has no measured arc")
    if failures:
        more = f"; {len(failures) - 5} more" if len(failures) > 5 else ""
        raise Failure("; ".join(failures[:5]) + more)

    # Each arc is raised by its worst optimism over the ramps, rounded up
    # to whole ps, so that it is never under the netlist's at any of them.
    amounts = {}
    for arc, (difference, ramp, netlist, model) in sorted(worst.items()):
        picoseconds = math.ceil(round(difference * 1000, 2)) if difference > 0 else 0
        amounts[arc] = decimal.Decimal(picoseconds) / 1000
        print(f"arc {describe(arc)}: netlist {netlist:.5f}, model {model:.5f} ns at ramp {ramp}, "
              f"raised by {amounts[arc]:.3f} ns")

    edits = []
    for port, data, clock, edge, values in tables:
        amount = amounts.get((port, data, clock, edge), 0)
        if amount > 0:
            edits.extend((start, end, raised(string, amount)) for _, string, start, end in values.arguments)

    # The model writer's early clock-to-output arcs come out up to 62 ps
    # earlier than the netlist's when early and late paths read different
    # parasitics, and a few a ps or two later. Each is moved by the
    # difference, rounded down to whole ps, so that the model's hold at an
    # output stays at or under the netlist's.
    # The late arcs are moved the other way, rounded up, so that the
    # model's setup at an output stays at or under the netlist's.
    outputs = {}
    late = {}
    for port, side, nodes in early_tables(found[0]):
        netlist_slacks = port_slacks(arguments.netlist, side)
        model_slacks = port_slacks(arguments.model, side)
        if exempt(port, arguments.exempt) or port not in netlist_slacks or port not in model_slacks:
            continue
        difference = round((netlist_slacks[port] - model_slacks[port]) * 1000, 2)
        picoseconds = math.floor(difference) if side == "min" else -math.floor(difference)
        if picoseconds == 0 or (side == "max" and picoseconds < 0):
            continue
        amount = decimal.Decimal(picoseconds) / 1000
        (outputs if side == "min" else late)[port] = amount
        for values in nodes:
            edits.extend((start, end, raised(string, amount)) for _, string, start, end in values.arguments)
    if late:
        port, amount = max(late.items(), key=lambda item: item[1])
        print(f"late {arguments.view}: {len(late)} output ports' late clock-to-output arcs raised, "
              f"by up to {amount:+.3f} ns at {port}")
    if outputs:
        port, amount = max(outputs.items(), key=lambda item: abs(item[1]))
        print(f"early {arguments.view}: {len(outputs)} output ports' early clock-to-output arcs moved, "
              f"by up to {amount:+.3f} ns at {port}")
    output = text
    for start, end, string in sorted(edits, reverse=True):
        output = output[:start] + string + output[end:]

    ports = sorted({arc[0] for arc, amount in amounts.items() if amount > 0})
    largest = max(amounts.items(), key=lambda item: item[1])
    if ports:
        note = (f"/* {GENERATOR} raised the hold tables of {len(ports)} input ports to the netlist's hold, "
                f"by up to {largest[1]:.3f} ns at {largest[0][0]} */\n")
    else:
        note = f"/* {GENERATOR} raised no hold table, none was under the netlist's hold */\n"
    if outputs:
        port, amount = max(outputs.items(), key=lambda item: abs(item[1]))
        note += (f"/* {GENERATOR} moved the early clock-to-output arcs of {len(outputs)} output ports "
                 f"to the netlist's, by up to {amount:+.3f} ns at {port} */\n")
    if late:
        port, amount = max(late.items(), key=lambda item: item[1])
        note += (f"/* {GENERATOR} raised the late clock-to-output arcs of {len(late)} output ports "
                 f"to the netlist's, by up to {amount:+.3f} ns at {port} */\n")
    output = output[:found[0].start] + note + output[found[0].start:]

    # the written model must parse to the same tables
    if len(hold_tables(libraries(output)[0])) != len(tables):
        raise Failure("the raised model does not parse to the same hold tables")
    temporary = arguments.liberty + ".raised"
    with open(temporary, "w") as target:
        target.write(output)
    os.replace(temporary, arguments.liberty)

    print(f"hold {arguments.view}: {len(worst)} arcs of {len({arc[0] for arc in worst})} input ports at ramps "
          f"{' '.join(sorted({key[0] for key in model_arcs}))}, {len(ports)} ports raised, "
          f"by up to {largest[1]:.3f} ns at {describe(largest[0])}")


def check(arguments):
    worst, failures = optimism(read_arcs(arguments.netlist), read_arcs(arguments.model), arguments.exempt)
    for arc, (difference, ramp, netlist, model) in sorted(worst.items()):
        if difference > arguments.rounding:
            failures.append(f"{describe(arc)} at ramp {ramp}: {netlist:.5f} ns in the netlist, "
                            f"{model:.5f} ns in the model, {difference * 1000:+.2f} ps optimistic")
    if worst:
        arc, (difference, ramp, *_) = max(worst.items(), key=lambda item: item[1][0])
        print(f"hold {arguments.view}: {len(worst)} arcs checked, model less netlist at most "
              f"{difference * 1000:+.2f} ps at {describe(arc)} at ramp {ramp}, "
              f"{'pass' if not failures else 'FAIL'}")
    netlist_early = port_slacks(arguments.netlist, "min")
    model_early = port_slacks(arguments.model, "min")
    for port in sorted(set(netlist_early) & set(model_early)):
        if not exempt(port, arguments.exempt):
            excess = model_early[port] - netlist_early[port]
            if excess > arguments.rounding:
                failures.append(f"{port} min: {netlist_early[port]:.4f} ns in the netlist, "
                                f"{model_early[port]:.4f} ns in the model, {excess * 1000:+.2f} ps optimistic")
    for failure in failures:
        print(f"FAIL hold {arguments.view}: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("raise", "check"))
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--liberty")
    parser.add_argument("--rounding", type=float, default=0.0)
    parser.add_argument("--exempt", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            return check(arguments)
        if not arguments.liberty:
            raise Failure("raise needs --liberty")
        raise_tables(arguments)
        return 0
    except (Failure, OSError) as failure:
        print(f"FAIL hold {arguments.view}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

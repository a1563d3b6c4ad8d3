#!/usr/bin/env python3
# ===========================================================================
# scan_enable_proof.py : every scan flop's select follows scan_en
# ===========================================================================

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+)$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "assign", "input", "output", "inout", "reg", "supply0", "supply1"}


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for name, body in re.findall(r"module\s+(\S+)\s*\(.*?\);(.*?)endmodule", text, re.S):
            ports = set()
            instances = []
            for statement in body.split(";"):
                port = PORT.match(statement)
                if port:
                    for item in port.group(2).split(","):
                        ports.add(item.strip())
                    continue
                match = STATEMENT.match(statement)
                if not match or match.group(1) in KEYWORDS:
                    continue
                pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(match.group(3))}
                instances.append((match.group(1), match.group(2), pins))
            modules[name] = (ports, instances)
    return modules


def trace(net, drivers, ports):
    # walk back through buffers and inverters to a port
    inverted = False
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None, inverted
        seen.add(net)
        cell, source = drivers[net]
        if cell.startswith("sg13g2_inv"):
            inverted = not inverted
        net = source
    return net, inverted


def check_module(name, modules, enable):
    ports, instances = modules[name]
    drivers = {}
    for cell, _, pins in instances:
        if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate"):
            drivers[pins.get("X", "")] = (cell, pins.get("A", ""))
        elif cell.startswith("sg13g2_inv"):
            drivers[pins.get("Y", "")] = (cell, pins.get("A", ""))

    selects = []
    for cell, instance, pins in instances:
        if cell.startswith("sg13g2_sdf"):
            selects.append((instance, "SCE", pins.get("SCE", "")))
        elif cell in modules:
            selects.append((instance, enable, pins.get(enable, "")))

    faults = []
    for instance, pin, net in selects:
        source, inverted = trace(net, drivers, ports)
        if source != enable or inverted:
            faults.append(f"{name}: {instance}/{pin} on net {net or '(open)'} does not follow {enable}")
    return len(selects), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan enable proof: no module {arguments.top}")

    total = 0
    faults = []
    for name in modules:
        if name == arguments.top or any(name == cell for _, (_, insts) in modules.items() for cell, _, _ in insts):
            count, found = check_module(name, modules, arguments.enable)
            total += count
            faults += found
            print(f"{name}: {count} scan selects traced")

    for fault in faults[:20]:
        print(fault)
    if total == 0 or faults:
        print(f"SCAN ENABLE FAIL: {len(faults)} of {total} selects do not follow {arguments.enable}")
        sys.exit(1)
    print(f"SCAN ENABLE PASS: all {total} scan selects follow {arguments.enable} without inversion")


if __name__ == "__main__":
    main()

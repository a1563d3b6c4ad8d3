#!/usr/bin/env python3
# ===========================================================================
# cell_count.py : cells and area of each synthesized level
# ===========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_instances(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                kind = found.group(1)
                counts[kind] = counts.get(kind, 0) + 1
    return counts


def group_of(kind, areas):
    if kind not in areas:
        return "block"
    if kind.startswith("RM_"):
        return "macro"
    if re.match(r"sg13g2_s?df", kind):
        return "register"
    if "lgcp" in kind:
        return "gate"
    if re.match(r"sg13g2_(buf|dlygate)", kind):
        return "buffer"
    if kind.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


def read_parameter(path, name):
    try:
        with open(path) as source:
            text = source.read()
    except OSError:
        return None
    found = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?" + name + r"\s*=\s*(\d+)", text)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "NETLIST", "ESTIMATE"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--parameter", nargs=2, metavar=("FILE", "NAME"))
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)

    # table
    columns = ("Level", "Cells", "Logic", "Registers", "Gates", "Buffers", "Ties",
               "Macros", "Blocks", "Logic um2", "Cells um2", "Macros um2", "Estimate", "Ratio")
    widths = (12, 7, 7, 9, 5, 7, 5, 6, 6, 10, 10, 10, 8, 5)
    print("  ".join(title.rjust(width) if index else title.ljust(width)
                    for index, (title, width) in enumerate(zip(columns, widths))))

    for name, netlist, estimate in arguments.level:
        counts = read_instances(netlist)
        number = {"block": 0, "macro": 0, "register": 0, "gate": 0,
                  "buffer": 0, "tie": 0, "logic": 0}
        area = dict.fromkeys(number, 0.0)
        for kind, count in counts.items():
            group = group_of(kind, areas)
            number[group] += count
            area[group] += count * areas.get(kind, 0.0)

        # Logic cells leave out buffers and ties, as sign-off's size check does.
        logic = number["logic"] + number["register"] + number["gate"]
        logic_area = area["logic"] + area["register"] + area["gate"]
        cells = logic + number["buffer"] + number["tie"]
        cell_area = logic_area + area["buffer"] + area["tie"]
        ratio = logic / float(estimate)

        row = (name, cells, logic, number["register"], number["gate"], number["buffer"],
               number["tie"], number["macro"], number["block"], "%.0f" % logic_area,
               "%.0f" % cell_area, "%.0f" % area["macro"], estimate, "%.2f" % ratio)
        print("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))

    if arguments.parameter:
        path, parameter = arguments.parameter
        value = read_parameter(path, parameter)
        print()
        print("%s = %s (%s)" % (parameter, value if value else "not found", path))
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# handoff_gds.py : hand-off GDS written and read back
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

def write(arguments):
    layout = read(arguments.source)

    # The kit's SRAM GDS holds placeholder cells without shapes. They are
    # removed with their instances, which changes no shape of the layout.
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    names = sorted(layout.cell(index).name for index in empty)
    layout.delete_cells(empty)

    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}, {len(names)} empty cells removed")
    for name in names:
        print(f"gds: removed empty cell {name}")


# ---------------------------------------------------------------------------
# Reading back
# ---------------------------------------------------------------------------

def netlist_masters(paths):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = set()
    modules = set()
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    modules.add(found.group(1))
                    continue
                found = instance.match(line)
                if found and found.group(1) not in keywords:
                    masters.add(found.group(1))
    return masters, modules


def lef_size(path, macro):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def check(arguments):
    failures = []
    layout = read(arguments.gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells are {tops}, expected [{arguments.top}]")

    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        failures.append(f"{len(ghosts)} cells referenced but not defined: {' '.join(ghosts[:10])}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        failures.append(f"{len(empty)} empty cells: {' '.join(empty[:10])}")

    # every cell of the netlists drawn, and every netlist module a cell
    masters, modules = netlist_masters(arguments.netlist)
    defined = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell() and not cell.is_empty()}
    missing = sorted((masters | modules) - defined)
    if missing:
        failures.append(f"{len(missing)} cells of the netlists without layout: {' '.join(missing[:10])}")

    # boundary against the abstract
    layer, datatype = (int(value) for value in arguments.boundary.split("/"))
    top = layout.cell(arguments.top) if layout.has_cell(arguments.top) else None
    size = lef_size(arguments.lef, arguments.top)
    if top is None or size is None:
        failures.append("no top cell or no SIZE in the abstract to compare")
    else:
        index = layout.find_layer(layer, datatype)
        box = top.dbbox_per_layer(index) if index is not None else db.DBox()
        drawn = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        if drawn != (0.0, 0.0, size[0], size[1]):
            failures.append(f"boundary {arguments.boundary} is {drawn}, the abstract is 0 0 {size[0]} {size[1]}")

        # every layer drawn inside the abstract's outline
        outline = db.DBox(0, 0, size[0], size[1])
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty():
                continue
            if not (outline.contains(box.p1) and outline.contains(box.p2)):
                info = layout.get_info(index)
                failures.append(f"layer {info.layer}/{info.datatype} reaches {box}, past the outline {outline}")

    cells = sum(1 for _ in layout.each_cell())
    print(f"gds: {arguments.gds}: top {' '.join(tops)}, {cells} cells, "
          f"{len(masters)} masters of the netlists, {len(empty)} empty, {len(ghosts)} undefined")
    for failure in failures:
        print(f"FAIL gds: {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("source")
    writer.add_argument("output")

    checker = commands.add_parser("check")
    checker.add_argument("gds")
    checker.add_argument("--top", required=True)
    checker.add_argument("--lef", required=True)
    checker.add_argument("--netlist", nargs="+", required=True)
    checker.add_argument("--boundary", required=True)

    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())

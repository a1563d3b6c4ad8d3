# ===========================================================================
# fill_gds.py : merged GDS with the fill of each level's DEF
# ===========================================================================

import argparse
import json
import re
import sys

import klayout.db as db


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Fill shapes of a DEF
# ---------------------------------------------------------------------------

def def_fills(path):
    units = None
    boxes = []
    inside = False
    rectangle = re.compile(r"^\s*-\s+LAYER\s+(\S+)(?:\s+\+\s+\S+)*\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    try:
        lines = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    for line in lines:
        found = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if found:
            units = int(found.group(1))
        if re.match(r"^\s*FILLS\s+\d+", line):
            inside = True
            continue
        if re.match(r"^\s*END\s+FILLS", line):
            inside = False
            continue
        if inside and line.strip():
            found = rectangle.match(line)
            if not found:
                raise CannotRun(f"{path}: unreadable fill '{line.strip()}'")
            layer, x0, y0, x1, y1 = found.groups()
            boxes.append((layer, int(x0), int(y0), int(x1), int(y1)))
    if units is None:
        raise CannotRun(f"{path}: no distance units")
    if not boxes:
        raise CannotRun(f"{path}: no fill shape")
    return units, boxes


def fill_layers(path):
    try:
        rules = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    layers = {}
    for name, entry in rules["layers"].items():
        layers[name] = (int(entry["layer"]), int(entry["non-opc"]["datatype"]))
    return layers


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

def signature(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return (cell.bbox().to_s(), cell.child_instances(), tuple(sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rules", required=True, help="fill rules of the flow platform (JSON)")
    parser.add_argument("--fill", action="append", default=[], metavar="CELL=DEF")
    parser.add_argument("--same", action="append", default=[], metavar="CELL=GDS",
                        help="the cell must equal the top cell of that GDS")
    parser.add_argument("--partition", help="partition cell whose corridor is measured")
    parser.add_argument("--corridor", nargs=2, type=float, metavar=("WEST", "EAST"),
                        help="corridor edges in the partition's own x (um)")
    parser.add_argument("--clear", nargs="*", default=[], help="fill layers that the corridor must not hold")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.source)
    except RuntimeError as error:
        raise CannotRun(f"{arguments.source}: {error}")
    dbu = layout.dbu

    # The kit's SRAM GDS holds placeholder cells without shapes, which are
    # removed as in the hand-off GDS.
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.is_empty()])

    for pair in arguments.same:
        name, path = pair.split("=", 1)
        cell = layout.cell(name)
        other = db.Layout()
        other.read(path)
        if cell is None or len(other.top_cells()) != 1:
            raise CannotRun(f"{arguments.source} holds no cell {name}, or {path} has no single top cell")
        if signature(layout, cell) != signature(other, other.top_cells()[0]):
            raise CannotRun(f"{name} of {arguments.source} is not the layout of {path}")
        print(f"gds: {name} of {arguments.source} is the layout of {path}")

    layers = fill_layers(arguments.rules)
    for pair in arguments.fill:
        name, path = pair.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            raise CannotRun(f"{arguments.source} holds no cell {name}")
        units, boxes = def_fills(path)
        scale = 1.0 / (units * dbu)
        added = {}
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in layers:
                raise CannotRun(f"{arguments.rules} has no layer {layer}")
            index = layout.layer(*layers[layer])
            cell.shapes(index).insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
            added[layer] = added.get(layer, 0) + 1
        listed = ", ".join(f"{layer} {count}" for layer, count in sorted(added.items()))
        print(f"gds: {len(boxes)} fill shapes of {path} into {name} ({listed})")

    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}")

    if arguments.partition and arguments.corridor:
        corridor_fill(layout, arguments, layers)


# ---------------------------------------------------------------------------
# Fill over the corridor
# ---------------------------------------------------------------------------

# The fill of every layer inside the corridor of each partition instance,
# placed where the top places it, the partition's own fill included.
def corridor_fill(layout, arguments, layers):
    partition = layout.cell(arguments.partition)
    if partition is None:
        raise CannotRun(f"{arguments.output} holds no cell {arguments.partition}")
    top = layout.top_cells()[0]
    outline = partition.bbox()
    west, east = (round(edge / layout.dbu) for edge in arguments.corridor)
    local = db.Box(west, outline.bottom, east, outline.top)
    boxes = [("", local)] if top.cell_index() == partition.cell_index() else []
    for instance in top.each_inst():
        if instance.cell_index == partition.cell_index():
            for array in instance.cell_inst.each_trans():
                boxes.append((f" at {array.disp.x * layout.dbu:.1f}, {array.disp.y * layout.dbu:.1f} um", local.transformed(array)))
    if not boxes:
        raise CannotRun(f"{arguments.output} places no {arguments.partition}")
    crowded = []
    for name, (layer, datatype) in sorted(layers.items(), key=lambda item: item[1]):
        index = layout.find_layer(layer, datatype)
        for where, box in boxes:
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
            share = 100.0 * region.area() / box.area()
            print(f"gds: corridor of {arguments.partition}{where}, {name} fill {region.count()} shapes, {share:.2f}%")
            if name in arguments.clear and not region.is_empty():
                crowded.append(f"{name}{where}")
    if crowded:
        raise CannotRun("fill in the corridor on " + ", ".join(crowded))


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"FAIL gds: {error}")
        sys.exit(1)

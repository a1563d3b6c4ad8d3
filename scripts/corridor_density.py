# ===========================================================================
# corridor_density.py : TopMetal1 density over the south-row corridors
# ===========================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAME = "TopMetal1"


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit layer
# ---------------------------------------------------------------------------

def kit_layer_file():
    kit = os.environ.get("PDK_ROOT", "")
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_from_properties(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"layer properties {path}: {error}")
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if name == f"{LAYER_NAME}.drawing" and match:
            return int(match.group(1)), int(match.group(2))
    return None


# The stream map has one line a purpose group: NAME PURPOSES LAYER DATATYPE.
# The group that holds the routed NET purpose is the drawn metal.
def layer_from_stream_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"layer map {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if len(words) == 4 and words[0] == LAYER_NAME and "NET" in words[1].split(","):
            if words[2].isdigit() and words[3].isdigit():
                return int(words[2]), int(words[3])
    return None


def kit_layer(path):
    if path.endswith(".lyp"):
        found = layer_from_properties(path)
    else:
        found = layer_from_stream_map(path)
    if found is None:
        raise CannotRun(f"{path} gives no GDS layer for {LAYER_NAME}")
    return found


# ---------------------------------------------------------------------------
# Routed DEF
# ---------------------------------------------------------------------------

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def read_def(path, master):
    units = None
    die = None
    placements = []
    statement = []
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"DEF {path}: {error}")

    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break

            statement += words
            if statement[-1] != ";":
                continue
            if len(statement) > 2 and statement[0] == "-" and statement[2] == master:
                placements.append(component_placement(statement, path))
            statement = []

    if units is None or die is None:
        raise CannotRun(f"DEF {path}: no UNITS or DIEAREA")
    if not inside:
        raise CannotRun(f"DEF {path}: no COMPONENTS section")
    scale = 1.0 / units
    die = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    placements = [(name, x * scale, y * scale, orientation) for name, x, y, orientation in placements]
    return die, placements


def component_placement(words, path):
    name = words[1]
    for index, word in enumerate(words[:-5]):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x, y, orientation = words[index + 2], words[index + 3], words[index + 5]
            if orientation not in ORIENTATIONS or not re.fullmatch(r"-?\d+", x + y):
                raise CannotRun(f"DEF {path}: {name} has placement {' '.join(words[index:index + 6])}")
            return name, int(x), int(y), orientation
    raise CannotRun(f"DEF {path}: {name} is not placed")


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def area(region, box):
    return (region & db.Region(box)).merged().area()


def measure(layout, top, partition, layer, placement_box, placement):
    rotation = ORIENTATIONS[placement[3]]
    turned = rotation * partition.dbbox()
    transform = db.DTrans(db.DVector(placement[1] - turned.left, placement[2] - turned.bottom)) * rotation

    # The GDS must hold the partition where the DEF places it, or the two
    # files come from different runs.
    expected = transform.to_itype(layout.dbu)
    placed = [instance for instance in top.each_inst()
              if instance.cell_index == partition.cell_index()
              and not instance.is_complex() and instance.trans == expected]
    if not placed:
        raise CannotRun(f"{placement[0]}: no {partition.name} in the GDS at {expected}")

    corridor = transform * placement_box
    box = corridor.to_itype(layout.dbu)

    everything = db.Region(db.RecursiveShapeIterator(layout, top, layer, box, True))

    straps_shapes = db.RecursiveShapeIterator(layout, top, layer, box, True)
    straps_shapes.unselect_all_cells()
    straps_shapes.select_cells([partition.cell_index()])
    straps = db.Region(straps_shapes)

    top_shapes = db.RecursiveShapeIterator(layout, top, layer, box, True)
    top_shapes.select_all_cells()
    top_shapes.unselect_cells([partition.cell_index()])
    top_wires = db.Region(top_shapes)

    # The top's via landings sit on some of the partition's straps, so the
    # two shares overlap and the overlap is reported beside them.
    whole = box.area()
    shares = [100.0 * area(region, box) / whole
              for region in (everything, straps, top_wires, straps.merged() & top_wires.merged())]
    return corridor, shares


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def corridor_range(text):
    try:
        edges = [float(word) for word in text.split()]
    except ValueError:
        edges = []
    if len(edges) != 2 or edges[0] >= edges[1]:
        raise CannotRun(f"corridor is '{text}', not a west and an east edge in um")
    return edges


def run(arguments):
    west, east = corridor_range(arguments.corridor)
    gds_layer = kit_layer(arguments.layers)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CannotRun(f"GDS {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"GDS {arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    if not layout.has_cell(arguments.partition):
        raise CannotRun(f"GDS {arguments.gds} has no cell {arguments.partition}")
    partition = layout.cell(arguments.partition)
    layer = layout.find_layer(*gds_layer)
    if layer is None or top.begin_shapes_rec(layer).at_end():
        raise CannotRun(f"GDS {arguments.gds} has no {LAYER_NAME} shape on {gds_layer[0]}/{gds_layer[1]}")

    die, placements = read_def(arguments.def_file, arguments.partition)
    if not placements:
        raise CannotRun(f"DEF {arguments.def_file} places no {arguments.partition}")

    outline = partition.dbbox()
    if west < outline.left or east > outline.right:
        raise CannotRun(f"corridor {west} to {east} um leaves the partition's {outline.left} to {outline.right} um")
    placement_box = db.DBox(west, outline.bottom, east, outline.top)

    # A DEF location is the lower left corner of the placed outline, so the
    # south row is the set of instances with the lowest y.
    lowest = min(placement[2] for placement in placements)
    south = sorted((placement for placement in placements if placement[2] == lowest),
                   key=lambda placement: placement[1])

    print(f"gds      {arguments.gds}")
    print(f"def      {arguments.def_file}")
    print(f"layer    {LAYER_NAME} {gds_layer[0]}/{gds_layer[1]}, from {arguments.layers}")
    print(f"die      ({die.left:.2f}, {die.bottom:.2f}) ({die.right:.2f}, {die.top:.2f}) um")
    print(f"corridor x = {west:.2f} to {east:.2f} um of {arguments.partition}, full height")
    print()
    print(f"{'instance':<12}  {'corridor box (um)':<36}  {'total %':>8}  {'partition %':>11}"
          f"  {'top %':>6}  {'overlap %':>9}")
    for placement in south:
        corridor, shares = measure(layout, top, partition, layer, placement_box, placement)
        if not die.contains(corridor.p1) or not die.contains(corridor.p2):
            raise CannotRun(f"{placement[0]}: corridor {corridor} leaves the die")
        total, straps, wires, overlap = shares
        box_text = f"({corridor.left:.2f}, {corridor.bottom:.2f}) ({corridor.right:.2f}, {corridor.top:.2f})"
        print(f"{placement[0]:<12}  {box_text:<36}  {total:8.1f}  {straps:11.1f}  {wires:6.1f}  {overlap:9.1f}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal1 density over the south-row corridors")
    parser.add_argument("gds", help="merged GDS of the top")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the top")
    parser.add_argument("--corridor", required=True, help="west and east edge in the partition's x (um)")
    parser.add_argument("--partition", default="acq_subband", help="partition cell and DEF master")
    parser.add_argument("--layers", default=kit_layer_file(), help="kit's .lyp or stream map")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CannotRun as error:
        print(f"corridor_density: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

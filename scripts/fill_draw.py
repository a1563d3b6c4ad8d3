#!/usr/bin/env python3
# ===========================================================================
# fill_draw.py : metal fill of one level to the kit's fill rules
# ===========================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

# ---------------------------------------------------------------------------
# Fill rules
# ---------------------------------------------------------------------------

# name, GDS layer, space to metal, space between fill shapes, square sizes,
# space to the level's outline (um)
LAYERS = [
    ("Metal1",    8,   0.42, 0.42, (5.0, 3.0, 2.0, 1.0), 0.42),
    ("Metal2",    10,  0.42, 0.42, (5.0, 3.0, 2.0, 1.0), 0.42),
    ("Metal3",    30,  0.42, 0.42, (5.0, 3.0, 2.0, 1.0), 0.42),
    ("Metal4",    50,  0.42, 0.42, (5.0, 3.0, 2.0, 1.0), 0.42),
    ("Metal5",    67,  0.42, 0.42, (5.0, 3.0, 2.0, 1.0), 0.42),
    ("TopMetal1", 126, 3.00, 3.00, (8.0, 5.0),      3.00),
]
FILLER = 22
TRANS = (26, 0)
TRANS_SPACE = 1.0
NO_FILL = (160, 0)
BOUNDARY = (189, 4)
CORRIDOR_SPACE = 4.9
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Fill first takes the places at least this far from metal, so that in a
# tile that needs little fill, it stays away from the wires.
FAR_SPACE = {"TopMetal1": 6.0}
FAR_SPACE_DEFAULT = 1.5


def fail(message):
    print(f"FAIL fill: {message}")
    sys.exit(1)


def parse_box(text, dbu, height=None):
    values = [float(v) for v in text.replace(",", " ").split()]
    if len(values) == 2 and height is not None:
        values = [values[0], 0.0, values[1], height]
    if len(values) != 4:
        fail(f"box '{text}' needs four numbers, or two x edges for a corridor")
    return db.Box(*[int(round(v / dbu)) for v in values])


def parse_targets(items):
    targets = {}
    for item in items or []:
        name, _, value = item.partition("=")
        if name not in [layer[0] for layer in LAYERS] or not value:
            fail(f"target '{item}' is not LAYER=PERCENT of a filled layer")
        targets[name] = float(value) / 100.0
    return targets


# ---------------------------------------------------------------------------
# Arguments and layout
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Draw metal fill into a level's GDS.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--rects", required=True, help="fill shapes, one 'LAYER x0 y0 x1 y1' a line in nm")
parser.add_argument("--report", required=True)
parser.add_argument("--partition", help="cell of the partition instances the fill stays off")
parser.add_argument("--corridor", action="append", default=[],
                    help="x0 y0 x1 y1, or x0 x1 over the whole height, in um; no TopMetal1 fill near it")
parser.add_argument("--macros", default="RM_IHPSG13_*", help="cells whose outline holds no fill on Metal1 to Metal4")
parser.add_argument("--target", action="append", default=[], help="LAYER=PERCENT density a tile is filled to")
parser.add_argument("--tile", type=float, default=50.0)
parser.add_argument("--outline-space", type=float,
                    help="space to the outline on Metal1 to Metal5 (um), where wires of a level above enter it")
parser.add_argument("--layers", default=",".join(layer[0] for layer in LAYERS), help="layers to fill")
parser.add_argument("--keep", action="store_true",
                    help="keep the input's fill, less shapes that break their space to metal, and fill again "
                         "the tiles that lost shapes on the layers given")
parser.add_argument("--fill-from", help="with --keep, the GDS whose top cell holds the fill to keep, in place of the input's")
parser.add_argument("--keepout", action="append", default=[], help="LAYER x0 y0 x1 y1 in um, no fill there")
parser.add_argument("--keepouts", help="file of keep-outs, one 'LAYER x0 y0 x1 y1' a line in nm")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.input)
except RuntimeError as error:
    fail(f"cannot read {args.input}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.input} has no cell {args.top}")
dbu = layout.dbu
um = lambda value: int(round(value / dbu))

# A layout streamed again after a change in metal only holds no fill, so
# the fill to keep comes from the base's GDS of the same level.
base_fill = None
if args.fill_from:
    if not args.keep:
        fail("--fill-from needs --keep")
    base = db.Layout()
    try:
        base.read(args.fill_from)
    except RuntimeError as error:
        fail(f"cannot read {args.fill_from}: {error}")
    base_top = base.cell(args.top)
    if base_top is None:
        fail(f"{args.fill_from} has no cell {args.top}")
    if abs(base.dbu - dbu) > 1e-12:
        fail(f"{args.fill_from} and {args.input} differ in database unit")
    base_fill = {}
    for index in base.layer_indexes():
        info = base.get_info(index)
        if info.datatype == FILLER:
            base_fill[info.layer] = db.Region(base_top.shapes(index))
    if not base_fill:
        fail(f"{args.fill_from} holds no fill in {args.top}")

targets = {name: 0.40 for name, *_ in LAYERS}
targets["TopMetal1"] = 0.30
targets.update(parse_targets(args.target))
fill_layers = [name for name in args.layers.split(",") if name]
for name in fill_layers:
    if name not in targets:
        fail(f"layer {name} is not one that gets fill")

# outline: the kit's prBoundary, else the cell's extent
boundary_index = layout.find_layer(*BOUNDARY)
outline = None
if boundary_index is not None:
    box = top.bbox_per_layer(boundary_index)
    if not box.empty():
        outline = box
if outline is None:
    outline = top.bbox()
print(f"fill: {args.top} outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")
if base_fill is not None:
    base_index = base.find_layer(*BOUNDARY)
    base_outline = base_top.bbox_per_layer(base_index) if base_index is not None else base_top.bbox()
    if base_outline != outline:
        fail(f"outline of {args.top} in {args.fill_from} is not that of {args.input}")

# instances that fill keeps off
partition_boxes = []
macro_boxes = []
skipped = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if args.partition and name == args.partition:
        partition_boxes.append(instance.bbox())
        skipped.append(instance.cell_index)
    elif fnmatch.fnmatch(name, args.macros):
        macro_boxes.append(instance.bbox())
        skipped.append(instance.cell_index)
if args.partition and not partition_boxes:
    fail(f"{args.top} holds no instance of {args.partition}")
print(f"fill: {len(partition_boxes)} partition and {len(macro_boxes)} macro instances kept clear")


def shapes_of(layer, datatypes=None):
    """Flat polygons of one GDS layer, outside the partitions and macros."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        if datatypes is None and info.datatype == FILLER:
            continue
        iterator = top.begin_shapes_rec(index)
        if skipped:
            iterator.unselect_cells(list(set(skipped)))
        region.insert(iterator)
    region.merge()
    return region


def boxes_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


trans_index = layout.find_layer(*TRANS)
trans = db.Region(top.begin_shapes_rec(trans_index)) if trans_index is not None else db.Region()
no_fill_index = layout.find_layer(*NO_FILL)
no_fill = db.Region(top.begin_shapes_rec(no_fill_index)) if no_fill_index is not None else db.Region()
scratch_index = layout.insert_layer(db.LayerInfo(1000, 0))
corridors = [parse_box(text, dbu, outline.height() * dbu) for text in args.corridor]
keepouts = {}
for text in args.keepout:
    name, _, box = text.partition(" ")
    keepouts.setdefault(name, []).append(parse_box(box, dbu))
if args.keepouts:
    try:
        lines = open(args.keepouts).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed keep-out '{line}'")
        keepouts.setdefault(fields[0], []).append(db.Box(*[int(round(int(v) * 0.001 / dbu)) for v in fields[1:]]))
    print(f"fill: {len(lines)} keep-outs around chosen nets from {args.keepouts}")

# ---------------------------------------------------------------------------
# Fill, layer by layer
# ---------------------------------------------------------------------------

tile = um(args.tile)
columns = (outline.width() + tile - 1) // tile
rows = (outline.height() + tile - 1) // tile
origin = db.Point(outline.left, outline.bottom)
tile_of = lambda point: ((point.x - outline.left) // tile, (point.y - outline.bottom) // tile)

report = []
rect_lines = []
for name, gds, space, fill_space, sizes, margin in LAYERS:
    if args.outline_space is not None and name != "TopMetal1":
        margin = max(margin, args.outline_space)
    filler_index = layout.layer(gds, FILLER)
    old_fill = db.Region(top.shapes(filler_index))
    if base_fill is not None:
        old_fill = base_fill.get(gds, db.Region())
    metal = shapes_of(gds)

    # keep-outs of this layer
    blocked = metal.sized(um(space))
    blocked += trans.sized(um(TRANS_SPACE))
    blocked += no_fill
    blocked += boxes_region([box.enlarged(um(margin), um(margin)) for box in partition_boxes])
    if name in SRAM_LAYERS:
        blocked += boxes_region([box.enlarged(um(space), um(space)) for box in macro_boxes])
    if name == "TopMetal1":
        blocked += boxes_region([box.enlarged(um(CORRIDOR_SPACE), um(CORRIDOR_SPACE)) for box in corridors])
    blocked += boxes_region(keepouts.get(name, []))
    blocked.merge()
    inner = db.Region(outline.enlarged(-um(margin), -um(margin)))

    # Fill drawn at exactly its space touches the keep-outs, so only a
    # shape that overlaps them is dropped.
    kept = db.Region()
    if args.keep:
        kept = (old_fill - old_fill.overlapping(blocked)).inside(inner)
    top.shapes(filler_index).clear()

    chosen = []
    if name in fill_layers:
        free = inner - blocked - kept.sized(um(fill_space))
        far_free = free - metal.sized(um(FAR_SPACE.get(name, FAR_SPACE_DEFAULT)))

        # candidates: far from metal first, then the rest, large squares first
        candidates = []
        taken = db.Region()
        for priority, room in enumerate((far_free, free)):
            for size in sizes:
                side = um(size)
                pitch = side + um(fill_space)
                room_left = room - taken.sized(um(fill_space))
                if room_left.is_empty():
                    continue
                pattern = layout.create_cell(f"fill_{name}_{priority}_{side}")
                pattern.shapes(scratch_index).insert(db.Box(0, 0, side, side))
                top.fill_region(room_left, pattern.cell_index(), db.Box(0, 0, side, side),
                                db.Vector(pitch, 0), db.Vector(0, pitch), None)
                placed = db.Region()
                for instance in list(top.each_inst()):
                    if instance.cell_index == pattern.cell_index():
                        for transformation in instance.cell_inst.each_trans():
                            placed.insert(db.Box(0, 0, side, side).transformed(transformation))
                        instance.delete()
                layout.delete_cell(pattern.cell_index())

                # Each piece of free area gets a grid of its own, so squares of
                # two pieces can stand closer than the space: both are dropped.
                close = placed.space_check(um(fill_space), False, db.Metrics.Euclidian)
                if not close.is_empty():
                    placed -= placed.interacting(close.polygons(1))
                for polygon in placed.each():
                    candidates.append((priority, -side, polygon.bbox()))
                taken += placed
                taken.merge()

        # each tile filled to its target from the candidates in their order
        coverage = metal.rasterize(origin, db.Vector(tile, tile), db.Vector(tile, tile), columns, rows)
        kept_coverage = kept.rasterize(origin, db.Vector(tile, tile), db.Vector(tile, tile), columns, rows)
        need = {}
        for row in range(rows):
            for column in range(columns):
                width = min(tile, outline.right - (outline.left + column * tile))
                height = min(tile, outline.top - (outline.bottom + row * tile))
                have = coverage[row][column] + kept_coverage[row][column]
                need[(column, row)] = targets[name] * width * height - have

        # With --keep, only the tiles that lost fill are filled again, so
        # that the fill stays as it was away from the change.
        if args.keep:
            lost = {tile_of(polygon.bbox().center()) for polygon in (old_fill - kept).each()}
            need = {key: value for key, value in need.items() if key in lost}

        candidates.sort(key=lambda item: (item[0], item[1]))
        for priority, side, box in candidates:
            key = tile_of(box.center())
            if need.get(key, 0) > 0:
                chosen.append(box)
                need[key] -= box.area()

    # the layer's fill: what was kept and what was chosen
    result = kept + boxes_region(chosen)
    top.shapes(filler_index).insert(result)
    for polygon in result.each():
        box = polygon.bbox()
        rect_lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")

    area = outline.area()
    metal_area = (metal & db.Region(outline)).area()
    fill_area = result.area()
    short = sum(1 for value in (need.values() if name in fill_layers else []) if value > 0)
    report.append((name, metal_area / area, fill_area / area, (metal_area + fill_area) / area,
                   result.count(), len(chosen), short, len(need) if name in fill_layers else 0,
                   kept.count(), old_fill.count() - kept.count()))

# TopMetal2 belongs to the chip
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 134 and info.datatype == FILLER:
        top.shapes(index).clear()

layout.write(args.output)
with open(args.rects, "w") as stream:
    stream.write("\n".join(rect_lines) + "\n")

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

lines = [f"Fill of {args.top} ({args.input})", ""]
if args.keep:
    lines[0] += f", fill kept from {args.fill_from or args.input}"
    lines.append(f"{'layer':<10} {'metal':>7} {'fill':>7} {'total':>7} {'shapes':>8} {'kept':>8} {'removed':>8} "
                 f"{'new':>8} {'tiles short':>12}")
else:
    lines.append(f"{'layer':<10} {'metal':>7} {'fill':>7} {'total':>7} {'shapes':>8} {'new':>8} {'tiles short':>12}")
for name, metal_share, fill_share, total, shapes, new, short, tiles, kept_count, removed in report:
    columns = f"{kept_count:8d} {removed:8d} " if args.keep else ""
    lines.append(f"{name:<10} {100 * metal_share:6.2f}% {100 * fill_share:6.2f}% {100 * total:6.2f}% "
                 f"{shapes:8d} {columns}{new:8d} {short:5d} of {tiles:<5d}")
lines.append("")
lines.append(f"fill: {sum(item[4] for item in report)} shapes on {len(report)} layers, "
             f"tiles of {args.tile:g} um filled to {', '.join(f'{n} {100 * targets[n]:g}%' for n in fill_layers)}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))

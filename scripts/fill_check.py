#!/usr/bin/env python3
# ===========================================================================
# fill_check.py : a level's fill against its keep-outs and outline
# ===========================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

# name, GDS layer, space to the outline and between fill shapes, least
# and greatest width (um)
LAYERS = [
    ("Metal1",    8,   0.42, 1.0, 5.0),
    ("Metal2",    10,  0.42, 1.0, 5.0),
    ("Metal3",    30,  0.42, 1.0, 5.0),
    ("Metal4",    50,  0.42, 1.0, 5.0),
    ("Metal5",    67,  0.42, 1.0, 5.0),
    ("TopMetal1", 126, 3.00, 5.0, 10.0),
]
FILLER = 22
CHIP_LAYER = ("TopMetal2", 134)
BOUNDARY = (189, 4)
CORRIDOR_SPACE = 4.9
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


class CannotRun(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Check a level's fill and outline.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="cell of the partition instances the level's fill stays off")
    parser.add_argument("--corridor", action="append", default=[], help="x0 x1 in um, over the outline's height")
    parser.add_argument("--macros", default="RM_IHPSG13_*")
    parser.add_argument("--least", type=int, default=1, help="fill shapes the level must hold")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CannotRun(f"{arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        raise CannotRun(f"{arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.bbox_per_layer(boundary).empty():
        raise CannotRun(f"{arguments.top} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = top.bbox_per_layer(boundary)
    failures = []

    # every layer inside the outline
    extents = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        extents.append((info.layer, info.datatype, box))
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            failures.append(f"outline: {info.layer}/{info.datatype} reaches {box.to_dtype(dbu)}, "
                            f"past the outline {outline.to_dtype(dbu)}")

    # instances the fill keeps off
    partitions = []
    macros = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if arguments.partition and name == arguments.partition:
            partitions.append(instance.bbox())
        elif fnmatch.fnmatch(name, arguments.macros):
            macros.append(instance.bbox())
    if arguments.partition and not partitions:
        raise CannotRun(f"{arguments.top} holds no instance of {arguments.partition}")

    corridors = []
    for text in arguments.corridor:
        values = [float(value) for value in text.split()]
        if len(values) != 2:
            raise CannotRun(f"corridor '{text}' needs its two x edges")
        corridors.append(db.Box(um(values[0]), outline.bottom, um(values[1]), outline.top))

    total = 0
    counts = []
    for name, gds, margin, least, greatest in LAYERS:
        index = layout.find_layer(gds, FILLER)
        fill = db.Region(top.shapes(index)) if index is not None else db.Region()
        count = fill.count()
        total += count
        counts.append(f"{name} {count}")
        if count == 0:
            continue

        inner = outline.enlarged(-um(margin), -um(margin))
        outside = fill.not_inside(db.Region(inner))
        if not outside.is_empty():
            box = outside.bbox().to_dtype(dbu)
            failures.append(f"margin: {outside.count()} {name} fill shapes within {margin:g} um of the outline, "
                            f"in {box}")

        for box in partitions:
            near = fill.overlapping(db.Region(box.enlarged(um(margin), um(margin))))
            if not near.is_empty():
                failures.append(f"partition: {near.count()} {name} fill shapes on or near the partition at "
                                f"{box.to_dtype(dbu)}")
        if name in SRAM_LAYERS:
            for box in macros:
                inside = fill.overlapping(db.Region(box.enlarged(um(margin), um(margin))))
                if not inside.is_empty():
                    failures.append(f"macro: {inside.count()} {name} fill shapes inside or within {margin:g} um of the macro at {box.to_dtype(dbu)}")
        if name == "TopMetal1":
            for box in corridors:
                near = fill.overlapping(db.Region(box.enlarged(um(CORRIDOR_SPACE), 0)))
                if not near.is_empty():
                    failures.append(f"corridor: {near.count()} TopMetal1 fill shapes within {CORRIDOR_SPACE:g} um "
                                    f"of the corridor {box.to_dtype(dbu)}, first at {near.bbox().to_dtype(dbu)}")

        close = fill.space_check(um(margin), False, db.Metrics.Euclidian)
        if not close.is_empty():
            failures.append(f"space: {close.count()} pairs of {name} fill shapes under {margin:g} um apart, "
                            f"first at {close.bbox().to_dtype(dbu)}")

        narrow = [p.bbox() for p in fill.each() if min(p.bbox().width(), p.bbox().height()) < um(least)]
        wide = [p.bbox() for p in fill.each() if max(p.bbox().width(), p.bbox().height()) > um(greatest)]
        if narrow or wide:
            failures.append(f"width: {len(narrow)} {name} fill shapes under {least:g} um and {len(wide)} "
                            f"over {greatest:g} um")

    chip = layout.find_layer(CHIP_LAYER[1], FILLER)
    if chip is not None and not top.shapes(chip).is_empty():
        failures.append(f"chip: {top.shapes(chip).size()} fill shapes on {CHIP_LAYER[0]}, which belongs to the chip")
    if total < arguments.least:
        failures.append(f"fill: {total} fill shapes, fewer than {arguments.least}")

    print(f"fill check of {arguments.top} ({arguments.gds}): outline {outline.to_dtype(dbu)}, "
          f"{len(extents)} layers drawn, fill {', '.join(counts)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"fill check: FAIL, {len(failures)} findings")
        return 1
    print("fill check: PASS, every shape inside the outline, the fill off the outline's margin, "
          "the corridor, the partitions and the macros")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL fill check: {error}")
        sys.exit(2)

# ===========================================================================
# fill_density.py : density table from the kit deck's run
# ===========================================================================

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CannotRun(Exception):
    pass


# ---------------------------------------------------------------------------
# Layers and rules, as the kit's density deck derives them
# ---------------------------------------------------------------------------

# name: (drawn layers, removed layers)
MATERIALS = {
    "Activ":     ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly":   ([(5, 0), (5, 22)], []),
    "Metal1":    ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2":    ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3":    ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4":    ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5":    ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE":       ([(157, 0)], []),
}

# rule: (layer, kind, key of the bound, lower or upper, key of the window)
RULES = [
    ("AFil.g",  "Activ",     "global", "AFil_g",  "min", None),
    ("AFil.g1", "Activ",     "global", "AFil_g1", "max", None),
    ("AFil.g2", "Activ",     "window", "AFil_g2", "min", "AFil_g_w"),
    ("AFil.g3", "Activ",     "window", "AFil_g3", "max", "AFil_g_w"),
    ("GFil.g",  "GatPoly",   "global", "GFil_g",  "min", None),
    ("M1.j",    "Metal1",    "global", "M1_j",    "min", None),
    ("M1.k",    "Metal1",    "global", "M1_k",    "max", None),
]
for number in range(2, 6):
    RULES += [
        (f"M{number}.j", f"Metal{number}", "global", "Mn_j", "min", None),
        (f"M{number}.k", f"Metal{number}", "global", "Mn_k", "max", None),
    ]
for number in range(1, 6):
    RULES += [
        (f"M{number}Fil.h", f"Metal{number}", "window", "MFil_h", "min", "MFil_h_w"),
        (f"M{number}Fil.k", f"Metal{number}", "window", "MFil_k", "max", "MFil_h_w"),
    ]
RULES += [
    ("TM1.c", "TopMetal1", "global", "TM1_c", "min", None),
    ("TM1.d", "TopMetal1", "global", "TM1_d", "max", None),
    ("TM2.c", "TopMetal2", "global", "TM2_c", "min", None),
    ("TM2.d", "TopMetal2", "global", "TM2_d", "max", None),
    ("LBE.i", "LBE",       "global", "LBE_i", "max", None),
]


def rule_values(deck):
    # The deck takes its default values, overridden by the kit's own.
    default = os.path.join(deck, "rule_decks", "sg13g2_tech_default.json")
    kit = os.path.join(deck, "..", "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    values = {}
    for path in (default, kit):
        try:
            values.update(json.load(open(path)).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            raise CannotRun(f"rule values {path}: {error}")
    return values


# ---------------------------------------------------------------------------
# The deck's run
# ---------------------------------------------------------------------------

def deck_run(folder):
    logs = glob.glob(os.path.join(folder, "*_density.log"))
    databases = glob.glob(os.path.join(folder, "*_density.lyrdb"))
    if len(logs) != 1 or len(databases) != 1:
        raise CannotRun(f"{folder} holds no single density log and report of the deck")
    text = open(logs[0]).read()
    if "Density Report" not in text:
        raise CannotRun(f"{logs[0]} ends before the density report")
    executed = re.findall(r"Executing rule (\S+)", text)
    densities = {name: float(value) / 100.0
                 for name, value in re.findall(r"(\w+)\s+Density % =\s*([0-9.]+)%", text)}
    source = re.search(r"(Using prBoundary|Using EdgeSeal|No prBoundary found)", text)
    try:
        root = ElementTree.parse(databases[0]).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{databases[0]}: {error}")
    markers = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        markers[category] = markers.get(category, 0) + 1
    return executed, densities, markers, source.group(1) if source else "", logs[0]


# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

def chip_region(layout, cell):
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                return region.merged()
    return db.Region(cell.bbox())


def windows(box, size, step):
    # The deck's fields of windows: a grid from the lower left corner, and
    # a row, a column and a corner pair that end on the top and right
    # edges where the grid stops short of them. A window is centred on its
    # step, so that a grid over a side shorter than the window starts half
    # the overhang below it.
    overhang = (size - step) // 2
    width, height = box.width(), box.height()
    origin_x = box.left + (overhang if width >= size else 0)
    origin_y = box.bottom + (overhang if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    top = height > size + (count_y - 1) * step
    right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    fields = [(origin_x, origin_y, count_x, count_y)]
    if top:
        fields.append((origin_x, top_y, max(2, count_x), 1))
    if right:
        fields.append((right_x, origin_y, 1, max(2, count_y)))
    if (top and width > size) or (right and height > size):
        fields.append((right_x, top_y, 1, 2))
    found = []
    for x0, y0, nx, ny in fields:
        for i in range(nx):
            for j in range(ny):
                x = x0 + i * step - overhang
                y = y0 + j * step - overhang
                window = db.Box(x, y, x + size, y + size)
                if window not in found:
                    found.append(window)
    return found


def material(layout, cell, name, clip):
    drawn, removed = MATERIALS[name]
    region = db.Region()
    for layer, datatype in drawn:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(cell.begin_shapes_rec_touching(index, clip)))
    for layer, datatype in removed:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region -= db.Region(cell.begin_shapes_rec_touching(index, clip))
    return (region & db.Region(clip)).merged()


# The windows are measured in worker processes forked after the layout is
# read, so that they share it.
LAYOUT = None
CELL = None
CHIP = None


def covered_area(job):
    name, box = job
    window = db.Box(*box)
    return (material(LAYOUT, CELL, name, window) & CHIP & db.Region(window)).area()


def window_figures(names, size, workers):
    dbu = LAYOUT.dbu
    size = round(size / dbu)
    boxes = []
    for window in windows(CHIP.bbox(), size, size // 2):
        area = (CHIP & db.Region(window)).area()
        if area > 0:
            boxes.append((window, area))
    work = [(name, (window.left, window.bottom, window.right, window.top)) for name in names for window, _ in boxes]
    if workers > 1:
        context = multiprocessing.get_context("fork")
        with context.Pool(workers) as pool:
            areas = pool.map(covered_area, work, chunksize=1)
    else:
        areas = [covered_area(job) for job in work]
    figures = {}
    for (name, _), covered, (window, area) in zip(work, areas, boxes * len(names)):
        figures.setdefault(name, []).append((covered / area, window))
    return figures


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True, help="folder of the deck's density run")
    parser.add_argument("--deck", required=True, help="folder of the kit's run_drc.py")
    parser.add_argument("--name", required=True, help="name of the layout in the table")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    values = rule_values(arguments.deck)
    executed, densities, markers, source, log = deck_run(arguments.run)

    global LAYOUT, CELL, CHIP
    layout = LAYOUT = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CannotRun(f"{arguments.gds}: {error}")
    cell = CELL = layout.cell(arguments.top)
    if cell is None:
        raise CannotRun(f"{arguments.gds} holds no cell {arguments.top}")
    chip = CHIP = chip_region(layout, cell)
    chip_box = chip.bbox().to_dtype(layout.dbu)

    # every window of every layer, in one pool
    window_rules = [entry for entry in RULES if entry[2] == "window" and entry[0] in executed]
    sizes = sorted({float(values[entry[5]]) for entry in window_rules})
    all_figures = {}
    for size in sizes:
        names = sorted({entry[1] for entry in window_rules if float(values[entry[5]]) == size})
        for name, figures in window_figures(names, size, arguments.workers).items():
            all_figures[(name, size)] = figures

    lines = []
    lines.append(f"Density of {arguments.name} ({arguments.gds})")
    lines.append(f"chip {chip_box.width():.2f} x {chip_box.height():.2f} um, {source or 'area source not logged'}; deck log {log}")
    lines.append("")
    lines.append(f"{'rule':<9} {'layer':<10} {'kind':<7} {'bound':>9} {'found':>8} {'at':>22} {'windows':>7} {'markers':>7}  {'deck':<8} figures")

    failed = []
    figure_failed = []
    disagreements = []
    known = set()
    for rule, name, kind, key, side, width_key in RULES:
        known.add(rule)
        if rule not in executed:
            lines.append(f"{rule:<9} {name:<10} {kind:<7} {'':>9} {'':>8} {'':>22} {'':>7} {'':>7}  NOT RUN")
            failed.append(rule)
            continue
        bound = float(values[key])
        count = markers.get(rule, 0)
        place = ""
        number = ""
        if kind == "global":
            if name not in densities:
                raise CannotRun(f"the deck's log gives no density of {name}")
            found = densities[name]
        else:
            figures = all_figures[(name, float(values[width_key]))]
            pick = min if side == "min" else max
            found, window = pick(figures, key=lambda entry: entry[0])
            window = window.to_dtype(layout.dbu)
            place = f"({window.left:.1f},{window.bottom:.1f})"
            number = str(len(figures))
        own_fail = found < bound if side == "min" else found > bound
        if own_fail != (count > 0):
            disagreements.append(rule)
        if own_fail:
            figure_failed.append(rule)
        if count > 0:
            failed.append(rule)
        relation = ">=" if side == "min" else "<="
        lines.append(f"{rule:<9} {name:<10} {kind:<7} {relation} {100 * bound:5.1f}% {100 * found:7.2f}% {place:>22} "
                     f"{number:>7} {count:>7}  {'FAIL' if count > 0 else 'pass':<8} {'FAIL' if own_fail else 'pass'}")

    # rules of the deck that carry no density figure (slits)
    for rule in executed:
        if rule in known:
            continue
        count = markers.get(rule, 0)
        verdict = "FAIL" if count > 0 else "pass"
        if count > 0:
            failed.append(rule)
        lines.append(f"{rule:<9} {'':<10} {'other':<7} {'':>9} {'':>8} {'':>22} {'':>7} {count:>7}  {verdict:<8} -")

    lines.append("")
    lines.append(f"{arguments.name}: {len(executed)} rules run by the deck, {len(failed)} with markers"
                 + (f" ({' '.join(failed)})" if failed else "")
                 + f", {len(figure_failed)} outside their bounds by the figures"
                 + (f" ({' '.join(figure_failed)})" if figure_failed else ""))

    # The deck keeps a window's marker only when the window lies inside the
    # layout's bounding box, so a layout shorter than the window gets none.
    if disagreements:
        lines.append(f"{arguments.name}: the deck's markers and the figures disagree on {' '.join(disagreements)}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL density: {error}")
        sys.exit(1)

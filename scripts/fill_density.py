# ===========================================================================
# fill_density.py : window and global density of a merged layout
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
import numpy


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

# layers measured with the slid window, and those held to the aim
SLID_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
AIM_LAYERS  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LARGEST_STEP = 50.0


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

    executed = []
    for line in text.splitlines():
        if "Executing rule" in line:
            found = re.search(r"Executing rule (\S+)\s*$", line)
            if not found:
                raise CannotRun(f"{logs[0]}: unparsed line '{line.strip()}'")
            executed.append(found.group(1))
    densities = {}
    for line in text.split("Density Report", 1)[1].splitlines():
        if "Density" in line:
            found = re.search(r"(\w+)\s+Density % =\s*([0-9.]+)%", line)
            if not found:
                raise CannotRun(f"{logs[0]}: unparsed line '{line.strip()}'")
            densities[found.group(1)] = float(found.group(2)) / 100.0
    source = re.search(r"(Using prBoundary|Using EdgeSeal|No prBoundary found)", text)

    try:
        root = ElementTree.parse(databases[0]).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{databases[0]}: {error}")
    markers = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise CannotRun(f"{databases[0]}: a marker without a rule")
        markers[category] = markers.get(category, 0) + 1
    return executed, densities, markers, source.group(1) if source else "", logs[0]


# ---------------------------------------------------------------------------
# Outlines and windows
# ---------------------------------------------------------------------------

def chip_region(layout, cell):
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region = db.Region(cell.begin_shapes_rec(index))
            if not region.is_empty():
                return region.merged()
    return db.Region(cell.bbox())


def outline_region(layout, cell):
    # Only the top cell's own boundary counts, because every standard cell
    # carries a prBoundary too.
    for layer, datatype in ((189, 0), (189, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            return db.Region(cell.shapes(index)).merged(), f"prBoundary {layer}/{datatype}"
    return db.Region(cell.bbox()), "bounding box"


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


def slid_windows(box, size, step):
    def starts(low, high):
        if high - low < size:
            return []
        found = list(range(low, high - size + 1, step))
        if found[-1] != high - size:
            found.append(high - size)
        return found

    return [db.Box(x, y, x + size, y + size)
            for x in starts(box.left, box.right) for y in starts(box.bottom, box.top)]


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


def has_shapes(layout, cell, name):
    for layer, datatype in MATERIALS[name][0]:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            return True
    return False


# ---------------------------------------------------------------------------
# Tile map
# ---------------------------------------------------------------------------

# Every window edge is a tile edge, so the sums are exact. Rows of tiles
# are measured in worker processes forked after the layout is read, so
# that they share it.
LAYOUT = None
CELL = None
CHIP = None
OUTLINE = None
COLUMNS = []


def row_areas(job):
    bottom, top, names = job
    row = []
    for left, right in zip(COLUMNS, COLUMNS[1:]):
        box = db.Box(left, bottom, right, top)
        tile = db.Region(box)
        chip = CHIP & tile
        chip_area = chip.area()
        entry = [chip_area, (OUTLINE & tile).area()]
        for name in names:
            region = material(LAYOUT, CELL, name, box)
            whole = region.area()
            if chip_area == 0:
                inside = 0
            elif chip_area == box.area():
                inside = whole
            else:
                inside = (region & chip).area()
            entry += [whole, inside]
        row.append(entry)
    return row


class TileMap:
    def __init__(self, names, boxes, workers):
        global COLUMNS
        edges_x = {CHIP.bbox().left, CHIP.bbox().right, OUTLINE.bbox().left, OUTLINE.bbox().right}
        edges_y = {CHIP.bbox().bottom, CHIP.bbox().top, OUTLINE.bbox().bottom, OUTLINE.bbox().top}
        for box in boxes:
            edges_x |= {box.left, box.right}
            edges_y |= {box.bottom, box.top}
        COLUMNS = sorted(edges_x)
        rows = sorted(edges_y)
        jobs = [(bottom, top, names) for bottom, top in zip(rows, rows[1:])]
        if workers > 1:
            context = multiprocessing.get_context("fork")
            with context.Pool(workers) as pool:
                areas = pool.map(row_areas, jobs, chunksize=1)
        else:
            areas = [row_areas(job) for job in jobs]
        tiles = numpy.array(areas, dtype=numpy.int64)
        self.sums = numpy.zeros((len(rows), len(COLUMNS), tiles.shape[2]), dtype=numpy.int64)
        self.sums[1:, 1:] = tiles.cumsum(axis=0).cumsum(axis=1)
        self.column = {edge: index for index, edge in enumerate(COLUMNS)}
        self.row = {edge: index for index, edge in enumerate(rows)}
        self.names = names

    def _sum(self, box):
        left, right = self.column[box.left], self.column[box.right]
        bottom, top = self.row[box.bottom], self.row[box.top]
        sums = self.sums
        return sums[top, right] - sums[bottom, right] - sums[top, left] + sums[bottom, left]

    def chip_area(self, box):
        return int(self._sum(box)[0])

    def outline_area(self, box):
        return int(self._sum(box)[1])

    def covered(self, box, name, inside_chip):
        return int(self._sum(box)[2 + 2 * self.names.index(name) + (1 if inside_chip else 0)])


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def percent(value):
    return f"{100 * value:.2f}%"


def corner(box, dbu, digits=2):
    return f"({box.left * dbu:.{digits}f},{box.bottom * dbu:.{digits}f})"


def slid_report(name, layers, values, figures, size, step, aim, outline_box, dbu):
    lines = []
    failed = []
    notes = []
    lines.append(f"{'layer':<9} {'rules':<17} {'lower':>6} {'aim':>6} {'upper':>6} {'windows':>7} "
                 f"{'least':>7} {'at':<18} {'greatest':>8} {'at':<18} {'under lower':>11} {'under aim':>9} {'over upper':>10}")
    for layer in SLID_LAYERS:
        if layer not in layers:
            others = " ".join(rule for rule, entry_layer, *_ in RULES if entry_layer == layer)
            lines.append(f"{layer:<9} the deck has no window rule on this layer" + (f" ({others} only)" if others else ""))
            continue
        lower_rule, upper_rule = layers[layer]
        lower = float(values[lower_rule[3]])
        upper = float(values[upper_rule[3]])
        target = aim if layer in AIM_LAYERS else None
        found = figures[layer]
        if not found:
            lines.append(f"{layer:<9} {lower_rule[0] + ' ' + upper_rule[0]:<17} {100 * lower:5.1f}% "
                         f"{(f'{100 * target:5.1f}%' if target is not None else '-'):>6} {100 * upper:5.1f}% {0:>7}")
            continue
        least, least_window = min(found, key=lambda entry: entry[0])
        greatest, greatest_window = max(found, key=lambda entry: entry[0])
        under = [entry for entry in found if entry[0] < lower]
        under_aim = [entry for entry in found if target is not None and entry[0] < target]
        over = [entry for entry in found if entry[0] > upper]
        lines.append(f"{layer:<9} {lower_rule[0] + ' ' + upper_rule[0]:<17} {100 * lower:5.1f}% "
                     f"{(f'{100 * target:5.1f}%' if target is not None else '-'):>6} {100 * upper:5.1f}% {len(found):>7} "
                     f"{percent(least):>7} {corner(least_window, dbu):<18} {percent(greatest):>8} {corner(greatest_window, dbu):<18} "
                     f"{len(under):>11} {(len(under_aim) if target is not None else '-'):>9} {len(over):>10}")
        if under:
            failed.append(layer)
            notes.append(f"FAIL {layer}: {len(under)} of {len(found)} windows under {100 * lower:.1f}% ({lower_rule[0]}), "
                         f"the least {percent(least)} at {corner(least_window, dbu)}")
        if over:
            failed.append(layer)
            notes.append(f"FAIL {layer}: {len(over)} of {len(found)} windows over {100 * upper:.1f}% ({upper_rule[0]}), "
                         f"the greatest {percent(greatest)} at {corner(greatest_window, dbu)}")
        if target is not None and lower <= least < target:
            notes.append(f"{layer}: the least window, {percent(least)} at {corner(least_window, dbu)}, "
                         f"is under the {100 * target:.1f}% aim and over the {100 * lower:.1f}% bound")
    lines += [""] + notes if notes else []
    lines.append("")
    width = outline_box.width() * dbu
    height = outline_box.height() * dbu
    count = max(len(entry) for entry in figures.values()) if figures else 0
    if count == 0:
        lines.append(f"{name}: slid windows not judged, no {size:.0f} um window fits inside the outline "
                     f"({width:.2f} x {height:.2f} um)")
    elif failed:
        lines.append(f"{name}: slid windows FAIL on {' '.join(dict.fromkeys(failed))}")
    else:
        lines.append(f"{name}: slid windows PASS, {count} windows of {size:.0f} um at {step:g} um steps on each layer")
    return lines, bool(failed)


def deck_report(name, values, executed, densities, markers, figures, chip_box, dbu):
    lines = []
    lines.append(f"{'rule':<9} {'layer':<10} {'kind':<7} {'bound':>9} {'found':>8} {'at':>22} {'windows':>7} {'markers':>7}  {'deck':<8} figures")
    failed = []
    figure_failed = []
    disagreements = []
    known = set()
    for rule, layer, kind, key, side, width_key in RULES:
        known.add(rule)
        if rule not in executed:
            lines.append(f"{rule:<9} {layer:<10} {kind:<7} {'':>9} {'':>8} {'':>22} {'':>7} {'':>7}  NOT RUN")
            failed.append(rule)
            continue
        bound = float(values[key])
        count = markers.get(rule, 0)
        place = ""
        number = ""
        if kind == "global":
            if layer not in densities:
                raise CannotRun(f"the deck's log gives no density of {layer}")
            found = densities[layer]
        else:
            entries = figures[(layer, float(values[width_key]))]
            pick = min if side == "min" else max
            found, window = pick(entries, key=lambda entry: entry[0])
            place = corner(window, dbu, 1)
            number = str(len(entries))
        own_fail = found < bound if side == "min" else found > bound
        if own_fail != (count > 0):
            disagreements.append(rule)
        if own_fail:
            figure_failed.append(rule)
        if count > 0:
            failed.append(rule)
        relation = ">=" if side == "min" else "<="
        lines.append(f"{rule:<9} {layer:<10} {kind:<7} {relation} {100 * bound:5.1f}% {100 * found:7.2f}% {place:>22} "
                     f"{number:>7} {count:>7}  {'FAIL' if count > 0 else 'pass':<8} {'FAIL' if own_fail else 'pass'}")

    # rules of the deck that carry no density figure (slits)
    for rule in executed:
        if rule in known:
            continue
        count = markers.get(rule, 0)
        if count > 0:
            failed.append(rule)
        lines.append(f"{rule:<9} {'':<10} {'other':<7} {'':>9} {'':>8} {'':>22} {'':>7} {count:>7}  {'FAIL' if count > 0 else 'pass':<8} -")

    lines.append("")
    lines.append(f"{name}: {len(executed)} rules run by the deck, {len(failed)} with markers"
                 + (f" ({' '.join(failed)})" if failed else "")
                 + f", {len(figure_failed)} outside their bounds by the figures"
                 + (f" ({' '.join(figure_failed)})" if figure_failed else ""))

    # The deck keeps a window's marker only when the window lies inside the
    # layout's bounding box, so a layout shorter than the window gets none.
    windowed = [rule for rule, _, kind, *_ in RULES if kind == "window" and rule in executed]
    if disagreements:
        lines.append(f"{name}: the deck's markers and the figures disagree on {' '.join(disagreements)}")
    if not set(windowed) & set(disagreements):
        lines.append(f"{name}: at the deck's phase the figures agree with the deck's markers on every window rule")
    boxes = {box for entries in figures.values() for _, box in entries}
    outside = [box for box in boxes if not box.inside(chip_box)]
    if outside:
        verb = "leaves" if len(outside) == 1 else "leave"
        lines.append(f"{name}: {len(outside)} of the deck's {len(boxes)} windows {verb} the layout's bounding box, "
                     "and the deck keeps no marker of such a window")
    return lines


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="folder of the kit's run_drc.py, for the rule values")
    parser.add_argument("--run", help="folder of the deck's density run")
    parser.add_argument("--no-deck", action="store_true", help="slid windows only, for tests without a run of the deck")
    parser.add_argument("--name", required=True, help="name of the layout in the tables")
    parser.add_argument("--step", type=float, default=LARGEST_STEP, help="step of the slid window, um")
    parser.add_argument("--aim", type=float, default=27.0, help="aim of the Metal layers' windows, percent")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()
    if bool(arguments.run) == arguments.no_deck:
        raise CannotRun("give either --run or --no-deck")
    if not 0 < arguments.step <= LARGEST_STEP:
        raise CannotRun(f"a step of {arguments.step:g} um is not in (0, {LARGEST_STEP:g}] um")

    values = rule_values(arguments.deck)
    if arguments.no_deck:
        executed = [rule for rule, *_ in RULES]
    else:
        executed, densities, markers, source, log = deck_run(arguments.run)

    global LAYOUT, CELL, CHIP, OUTLINE
    if not os.path.isfile(arguments.gds):
        raise CannotRun(f"{arguments.gds} is missing")
    layout = LAYOUT = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CannotRun(f"{arguments.gds}: {error}")
    cell = CELL = layout.cell(arguments.top)
    if cell is None:
        raise CannotRun(f"{arguments.gds} holds no cell {arguments.top}")
    dbu = layout.dbu
    chip = CHIP = chip_region(layout, cell)
    outline, outline_source = outline_region(layout, cell)
    OUTLINE = outline
    step = round(arguments.step / dbu)

    # window rules by layer and by window size
    layers = {}
    for entry in RULES:
        rule, layer, kind, key, side, width_key = entry
        if kind != "window":
            continue
        for needed in (key, width_key):
            if needed not in values:
                raise CannotRun(f"the rule values give no {needed}")
        pair = layers.setdefault(layer, [None, None])
        pair[0 if side == "min" else 1] = entry
    for layer, pair in layers.items():
        if None in pair or pair[0][5] != pair[1][5]:
            raise CannotRun(f"{layer} has no lower and upper window rule of one size")
        if not has_shapes(layout, cell, layer):
            raise CannotRun(f"{arguments.gds} holds no {layer} shape")
    sizes = sorted({float(values[pair[0][5]]) for pair in layers.values()})

    slid = {}
    deck_figures = {}
    for size in sizes:
        names = sorted(layer for layer, pair in layers.items() if float(values[pair[0][5]]) == size)
        width = round(size / dbu)
        slid_boxes = slid_windows(outline.bbox(), width, step)
        deck_boxes = [] if arguments.no_deck else windows(chip.bbox(), width, width // 2)
        tiles = TileMap(names, slid_boxes + deck_boxes, arguments.workers)
        inside = [box for box in slid_boxes if tiles.outline_area(box) == box.area()]
        for layer in names:
            slid[layer] = [(tiles.covered(box, layer, False) / box.area(), box) for box in inside]
        for box in deck_boxes:
            area = tiles.chip_area(box)
            if area == 0:
                continue
            for layer in names:
                deck_figures.setdefault((layer, size), []).append((tiles.covered(box, layer, True) / area, box))

    chip_box = chip.bbox().to_dtype(dbu)
    outline_box = outline.bbox()
    lines = [f"Density of {arguments.name} ({arguments.gds})"]
    if arguments.no_deck:
        lines.append(f"chip {chip_box.width():.2f} x {chip_box.height():.2f} um; "
                     "the deck's run is not read (--no-deck), so its figures and markers are not compared")
    else:
        lines.append(f"chip {chip_box.width():.2f} x {chip_box.height():.2f} um, {source or 'area source not logged'}; deck log {log}")
    lines.append("")
    lines.append(f"Slid windows of {', '.join(f'{size:.0f} um' for size in sizes)}, in steps of {arguments.step:g} um from the "
                 f"lower left corner of the outline and flush with its far edges,")
    lines.append(f"judged where wholly inside the outline {outline_box.to_dtype(dbu)} ({outline_source})")
    lines.append("")
    slid_lines, slid_failed = slid_report(arguments.name, {layer: tuple(pair) for layer, pair in layers.items()},
                                          values, slid, min(sizes), arguments.step, arguments.aim / 100.0,
                                          outline_box, dbu)
    lines += slid_lines

    if not arguments.no_deck:
        lines.append("")
        lines.append(f"Windows at the deck's phase, in steps of half a window from the corner of the chip {chip_box}")
        lines.append("")
        lines += deck_report(arguments.name, values, executed, densities, markers, deck_figures, chip.bbox(), dbu)
    print("\n".join(lines))
    return 1 if slid_failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL density: {error}")
        sys.exit(2)

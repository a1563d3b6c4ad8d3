# ===========================================================================
# mask_compare.py : per-layer mask comparison of two GDS releases
# ===========================================================================

import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MAX_THREADS = 4
TILE_UM = 500.0
FILLER = 22


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def default_layer_map():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    path = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    return path if os.path.isfile(path) else None


def read_layer_properties(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"layer map {path}: {error}")
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.replace(".", " "))
    return names


# A text map holds one layer a line, either as "NAME ... L/D" or in the
# kit's stream map form "NAME PURPOSES L D". Purposes of one L/D are joined.
def read_layer_text_map(path):
    names = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"layer map {path}: {error}")
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        pair = [word for word in words if re.fullmatch(r"\d+/\d+", word)]
        if pair:
            key = tuple(int(part) for part in pair[0].split("/"))
            label = [word for word in words if word != pair[0] and word != ":"]
        elif len(words) >= 3 and words[-1].isdigit() and words[-2].isdigit():
            key = (int(words[-2]), int(words[-1]))
            label = words[:-2]
        else:
            continue
        if not label:
            continue
        if key in names and len(label) > 1:
            stem, purposes = names[key].split(" ", 1) if " " in names[key] else (names[key], "")
            if stem == label[0] and label[1] not in purposes.split(","):
                names[key] = f"{stem} {purposes},{label[1]}".strip()
            continue
        names.setdefault(key, " ".join(label))
    return names


def read_layer_names(path):
    if path.endswith(".lyp"):
        names = read_layer_properties(path)
    else:
        names = read_layer_text_map(path)
    if not names:
        raise CannotRun(f"layer map {path} names no layer")
    return names


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


# ---------------------------------------------------------------------------
# Layout reading
# ---------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CannotRun(f"{path}: no readable file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CannotRun(f"{path}: {error}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CannotRun(f"{path}: layer '{info}' has no GDS number")
        layers[(info.layer, info.datatype)] = index
    return layout, layers


def find_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise CannotRun(f"{path}: no cell {name}")
    return cell


# ---------------------------------------------------------------------------
# Fill with its metal
# ---------------------------------------------------------------------------

# Fill is part of its metal's mask, so each filler datatype is moved onto
# the drawing datatype of its layer in every cell. The top cell's own fill
# is counted shape by shape before.
def join_filler(side, top, datatype):
    layout = side.layout
    fill = {}
    for (layer, kind), index in sorted(side.layers.items()):
        if kind != datatype:
            continue
        fill[layer] = collections.Counter(shape_key(shape) for shape in top.shapes(index).each())
        target = side.layers.get((layer, 0))
        if target is None:
            target = layout.layer(layer, 0)
        layout.move_layer(index, target)
        layout.delete_layer(index)
    side.layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
                   for index in layout.layer_indexes()}
    return fill


# Names of the layers that a change may alter, as the first word of their
# name in the layer map (Metal2) or as GDS layer numbers (10).
def changeable_layers(text, names):
    layers = set()
    for item in filter(None, (word.strip() for word in text.split(","))):
        if item.isdigit():
            layers.add(int(item))
            continue
        found = {key[0] for key, name in names.items() if name.split()[0] == item}
        if not found:
            raise CannotRun(f"--changeable: the layer map names no layer {item}")
        layers |= found
    return layers


# ---------------------------------------------------------------------------
# Cell content keys
# ---------------------------------------------------------------------------

def shape_key(shape):
    if shape.is_text():
        return "T " + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "P " + str(shape.polygon)
    if shape.is_edge():
        return "E " + str(shape.edge)
    return "O " + str(shape)


def layer_digest(cell, index):
    if index is None:
        return None
    shapes = cell.shapes(index)
    if shapes.is_empty():
        return None
    keys = sorted(shape_key(shape) for shape in shapes.each())
    return hashlib.sha256("\n".join(keys).encode()).hexdigest()


def instance_key(cell_names, instance):
    array = instance.cell_inst
    key = (cell_names[array.cell_index], str(array.cplx_trans if array.is_complex() else array.trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def text_key(text):
    return (text.string, str(text.trans))


def own_texts(cell, index):
    if index is None:
        return []
    return [shape.text for shape in cell.shapes(index).each() if shape.is_text()]


def label_difference(base_texts, eco_texts):
    base_count = collections.Counter(map(text_key, base_texts))
    eco_count = collections.Counter(map(text_key, eco_texts))
    objects = {text_key(text): text for text in base_texts + eco_texts}
    result = db.Texts()
    for key, count in ((base_count - eco_count) + (eco_count - base_count)).items():
        for _ in range(count):
            result.insert(objects[key])
    return result


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


class Side:

    def __init__(self, path):
        self.path = path
        self.layout, self.layers = read_layout(path)
        self.placed = {}
        self.cell_names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.text_layers = {key for key, index in self.layers.items()
                            if any(not cell.shapes(index).is_empty()
                                   and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
                                   for cell in self.layout.each_cell())}

    def index(self, key):
        return self.layers.get(key)

    def called(self, top):
        return {self.layout.cell(index).name: self.layout.cell(index) for index in top.called_cells()}

    def instances(self, cell):
        if cell.cell_index() not in self.placed:
            self.placed[cell.cell_index()] = [(instance_key(self.cell_names, instance), instance)
                                              for instance in cell.each_inst()]
        return self.placed[cell.cell_index()]

    def instance_keys(self, cell):
        return collections.Counter(key for key, _ in self.instances(cell))


# Layers that a cell and everything below it draws on, bottom up.
def subtree_layers(side, keys):
    layout = side.layout
    used = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = {key for key in keys if side.index(key) is not None and not cell.shapes(side.index(key)).is_empty()}
        for child in cell.each_child_cell():
            own |= used[child]
        used[index] = own
    return {layout.cell(index).name: layers for index, layers in used.items()}


# ---------------------------------------------------------------------------
# Child cell verdicts
# ---------------------------------------------------------------------------

def compare_cells(base, eco, base_cells, eco_cells, keys, names):
    base_used = subtree_layers(base, keys)
    eco_used = subtree_layers(eco, keys)
    verdicts = {}
    changed_layers = {}

    # Bottom-up order of the base, so children are judged before parents.
    order = [base.layout.cell(index).name for index in base.layout.each_cell_bottom_up()]
    order = [name for name in order if name in base_cells] + sorted(set(eco_cells) - set(base_cells))

    for name in order:
        if name not in eco_cells:
            verdicts[name] = ("removed", "only in base")
            continue
        if name not in base_cells:
            verdicts[name] = ("new", "only in ECO")
            continue
        base_cell, eco_cell = base_cells[name], eco_cells[name]
        layers = set()
        notes = []

        for key in keys:
            base_index, eco_index = base.index(key), eco.index(key)
            if layer_digest(base_cell, base_index) == layer_digest(eco_cell, eco_index):
                continue
            # A different digest can be a different description of the same
            # mask (a path against its polygon, a split shape), so it is
            # judged again by XOR and by the label set.
            if (own_region(base_cell, base_index) ^ own_region(eco_cell, eco_index)).is_empty() \
                    and label_difference(own_texts(base_cell, base_index),
                                         own_texts(eco_cell, eco_index)).is_empty():
                continue
            layers.add(key)
        if layers:
            notes.append("shapes on " + ", ".join(layer_label(names, key) for key in sorted(layers)))

        base_instances, eco_instances = base.instance_keys(base_cell), eco.instance_keys(eco_cell)
        if base_instances != eco_instances:
            moved = (base_instances - eco_instances) + (eco_instances - base_instances)
            for child_key in moved:
                layers |= base_used.get(child_key[0], set()) | eco_used.get(child_key[0], set())
            notes.append(f"{sum(moved.values())} instances differ")

        children = sorted({instance.cell.name for instance in base_cell.each_inst()}
                          | {instance.cell.name for instance in eco_cell.each_inst()})
        below = [child for child in children if verdicts.get(child, ("same",))[0] == "differs"]
        for child in below:
            layers |= changed_layers[child]
        if below:
            notes.append("contains " + ", ".join(below[:3]) + (" ..." if len(below) > 3 else ""))

        changed_layers[name] = layers
        verdicts[name] = ("differs", "; ".join(notes)) if notes else ("same", "")
    return verdicts, changed_layers, base_used, eco_used


# ---------------------------------------------------------------------------
# Top-level shapes
# ---------------------------------------------------------------------------

def placements(base, eco, base_cell, eco_cell):
    base_keys, eco_keys = base.instance_keys(base_cell), eco.instance_keys(eco_cell)
    unmatched = {key for key in set(base_keys) | set(eco_keys) if base_keys[key] != eco_keys[key]}
    base_only = [instance for key, instance in base.instances(base_cell) if key in unmatched]
    eco_only = [instance for key, instance in eco.instances(eco_cell) if key in unmatched]
    matched = [instance for key, instance in base.instances(base_cell) if key not in unmatched]
    return base_only, eco_only, matched


def flat_region(side, key, cell, instances, exact):
    index = side.index(key)
    region = own_region(cell, index)
    texts = own_texts(cell, index)
    bound = db.Region()
    if index is None:
        return region, texts, bound
    for instance in instances:
        if not exact or instance.cell.child_cells() > 0:
            bound.insert(instance.bbox_per_layer(index).enlarged(1, 1))
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            region.insert(db.Region(db.RecursiveShapeIterator(side.layout, instance.cell, index), trans))
            if key not in side.text_layers:
                continue
            iterator = db.RecursiveShapeIterator(side.layout, instance.cell, index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                texts.append(iterator.shape().text.transformed(trans * iterator.trans()))
                iterator.next()
    return region, texts, bound


class Difference:

    def __init__(self, base, eco, top, verdicts, changed_layers, base_used, eco_used, threads):
        self.base, self.eco, self.top = base, eco, top
        self.verdicts, self.changed_layers = verdicts, changed_layers
        self.base_used, self.eco_used = base_used, eco_used
        self.threads = threads
        self.placed_by_cell = {}
        self.results = {}

    # A cell's difference on a layer is the XOR of its own shapes, with every
    # placement that has no equal in the other file added to them. Instances
    # of a cell that differs add that cell's difference, placed once per
    # instance. Placements of leaf cells at the top are drawn flat, so the
    # top's result is exact outside the partition and macro outlines. Other
    # placements add their bounding box on the layer to the XOR, because a
    # re-placed partition drawn flat on every layer ran out of memory at
    # 13 GB. Results inside the outlines are therefore upper bounds.
    def of(self, name, key):
        if (name, key) in self.results:
            return self.results[(name, key)]
        base_cell, eco_cell = self.base.layout.cell(name), self.eco.layout.cell(name)
        if name not in self.placed_by_cell:
            base_only, eco_only, matched = placements(self.base, self.eco, base_cell, eco_cell)
            matched = [instance for instance in matched
                       if self.verdicts.get(instance.cell.name, ("same",))[0] == "differs"]
            self.placed_by_cell[name] = (base_only, eco_only, matched)
        base_only, eco_only, matched = self.placed_by_cell[name]

        exact = name == self.top
        base_region, base_texts, base_bound = flat_region(
            self.base, key, base_cell,
            [instance for instance in base_only if key in self.base_used.get(instance.cell.name, ())], exact)
        eco_region, eco_texts, eco_bound = flat_region(
            self.eco, key, eco_cell,
            [instance for instance in eco_only if key in self.eco_used.get(instance.cell.name, ())], exact)
        region = tiled_xor(base_region, eco_region, self.base.layout.dbu, self.threads) + base_bound + eco_bound
        labels = label_difference(base_texts, eco_texts)

        for instance in matched:
            child = instance.cell.name
            if key not in self.changed_layers[child]:
                continue
            child_region, child_labels = self.of(child, key)
            for trans in instance.cell_inst.each_cplx_trans():
                region.insert(child_region.transformed(trans))
                labels.insert(child_labels.transformed(trans))
        region.merge()
        self.results[(name, key)] = (region, labels)
        return region, labels

    def forget(self, key):
        self.results = {entry: result for entry, result in self.results.items() if entry[1] != key}


def tiled_xor(base_region, eco_region, dbu, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("base", base_region)
    processor.input("eco", eco_region)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, base ^ eco)")
    processor.execute("mask XOR")
    return result.merged()


# ---------------------------------------------------------------------------
# Outlines
# ---------------------------------------------------------------------------

def boundary_keys(names):
    keys = [key for key, name in names.items() if name.lower().startswith("prboundary")]
    return sorted(keys, key=lambda key: (not names[key].lower().endswith("boundary"), key))


def outline_of(side, cell, boundary):
    for key in boundary:
        index = side.index(key)
        if index is not None and not cell.shapes(index).is_empty():
            return db.Region(cell.shapes(index)).merged(), "PR boundary"
    return db.Region(cell.bbox()), "bounding box"


def outlines(side, top, cell_names, boundary):
    found = []
    for instance in top.each_inst():
        if instance.cell.name not in cell_names:
            continue
        region, source = outline_of(side, instance.cell, boundary)
        for trans in instance.cell_inst.each_cplx_trans():
            found.append((instance.cell.name, trans, region.transformed(trans), source))
    return found


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def box_text(box, dbu):
    if box.empty():
        return "-"
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro cell name or pattern; default every top-level child with cells of its own")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--filler", type=int, default=FILLER,
                        help="datatype of fill, counted with the drawing of its layer")
    parser.add_argument("--changeable",
                        help="layers the change may alter, by name or GDS number; a change to any other fails")
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, MAX_THREADS))
    cpus = sorted(os.sched_getaffinity(0))[:threads]
    os.sched_setaffinity(0, cpus)
    started = time.time()
    timings = []

    try:
        result = compare(arguments, threads, timings)
    except Exception as error:
        # Any fault ends as exit 2, because Python's own exit 1 would read
        # as a change found.
        cause = str(error) if isinstance(error, CannotRun) else f"{type(error).__name__}: {error}"
        message = f"mask_compare: NOT RUN: {cause}"
        print(message, file=sys.stderr)
        try:
            with open(arguments.report, "w") as report:
                report.write(message + "\n")
        except OSError:
            pass
        return 2

    lines, status = result
    lines.append("")
    lines.extend(table([[step, f"{seconds:.1f}"] for step, seconds in timings]
                       + [["total", f"{time.time() - started:.1f}"]], ["Step", "Seconds"]))
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"mask_compare: NOT RUN: report {arguments.report}: {error}", file=sys.stderr)
        return 2
    print("\n".join(line for line in lines if line.startswith(("Result", "Masks changed", "Fill changed"))))
    print(f"mask_compare: report {arguments.report}, {time.time() - started:.1f} s")
    return status


def compare(arguments, threads, timings):
    clock = time.time()

    def lap(step):
        nonlocal clock
        now = time.time()
        timings.append((step, now - clock))
        clock = now

    # -----------------------------------------------------------------------
    # Inputs
    # -----------------------------------------------------------------------

    for path in (arguments.base, arguments.eco):
        if not os.path.isfile(path):
            raise CannotRun(f"{path}: no such file")
    map_path = arguments.layers or default_layer_map()
    names = read_layer_names(map_path) if map_path else {}

    digests = {path: sha256(path) for path in (arguments.base, arguments.eco)}
    base = Side(arguments.base)
    eco = Side(arguments.eco)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ ({base.layout.dbu} and {eco.layout.dbu} um)")
    dbu = base.layout.dbu
    base_top = find_cell(base.layout, arguments.top, arguments.base)
    eco_top = find_cell(eco.layout, arguments.top, arguments.eco)
    for side, top in ((base, base_top), (eco, eco_top)):
        find_cell(side.layout, arguments.partition, side.path)
        if not any(instance.cell.name == arguments.partition for instance in top.each_inst()):
            raise CannotRun(f"{side.path}: {arguments.top} places no {arguments.partition}")
    changeable = changeable_layers(arguments.changeable, names) if arguments.changeable is not None else None

    base_fill = join_filler(base, base_top, arguments.filler)
    eco_fill = join_filler(eco, eco_top, arguments.filler)
    fill_rows = []
    joined = {(layer, 0) for layer in set(base_fill) | set(eco_fill)}
    for layer in sorted(set(base_fill) | set(eco_fill)):
        before, after = base_fill.get(layer, collections.Counter()), eco_fill.get(layer, collections.Counter())
        label = layer_label(names, (layer, 0))
        names[(layer, 0)] = f"{label} + filler"
        fill_rows.append([label.split()[0], f"{layer}/{arguments.filler}", sum(before.values()), sum(after.values()),
                          sum((before & after).values()), sum((before - after).values()), sum((after - before).values())])
    keys = sorted(set(base.layers) | set(eco.layers))
    lap("read")

    # -----------------------------------------------------------------------
    # Child cells
    # -----------------------------------------------------------------------

    base_cells = base.called(base_top)
    eco_cells = eco.called(eco_top)
    verdicts, changed_layers, base_used, eco_used = compare_cells(
        base, eco, base_cells, eco_cells, keys, names)
    lap("child cells")

    # -----------------------------------------------------------------------
    # Partition and macro outlines
    # -----------------------------------------------------------------------

    if arguments.macro:
        macro_names = {name for name in set(base_cells) | set(eco_cells)
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.macro)}
    else:
        macro_names = {instance.cell.name for top in (base_top, eco_top) for instance in top.each_inst()
                       if instance.cell.child_cells() > 0}
    macro_names.discard(arguments.partition)
    boundary = boundary_keys(names)

    placed = {}
    for label, side, top in (("base", base, base_top), ("ECO", eco, eco_top)):
        for cell_name, trans, region, source in outlines(side, top, {arguments.partition} | macro_names, boundary):
            entry = placed.setdefault((cell_name, str(trans)), [cell_name, trans, db.Region(), source, []])
            entry[2] = (entry[2] + region).merged()
            entry[4].append(label)
    placed = sorted(placed.values(), key=lambda entry: (
        entry[0] != arguments.partition, entry[0], entry[1].disp.y, entry[1].disp.x))
    hits = [[] for _ in placed]
    lap("outlines")

    # -----------------------------------------------------------------------
    # Top-level XOR
    # -----------------------------------------------------------------------

    # Each layer's regions are reduced to figures and released before the
    # next layer, to keep a run with a changed partition within memory.
    base_instances, eco_instances = base.instance_keys(base_top), eco.instance_keys(eco_top)
    base_only = base_instances - eco_instances
    eco_only = eco_instances - base_instances
    difference = Difference(base, eco, arguments.top, verdicts, changed_layers, base_used, eco_used, threads)

    changed_rows, unchanged_rows, changed_keys = [], [], []
    for key in keys:
        changes, labels = difference.of(arguments.top, key)
        for number, (_, _, outline, _, _) in enumerate(placed):
            inside = changes & outline if not changes.is_empty() else db.Region()
            labels_inside = labels.interacting(outline).count() if not labels.is_empty() else 0
            if not inside.is_empty() or labels_inside:
                hits[number].append(f"{layer_label(names, key)} {inside.area() * dbu * dbu:.3f} um2"
                                    + (f" {labels_inside} labels" if labels_inside else ""))

        cells = sorted(name for name, layers in changed_layers.items()
                       if key in layers and verdicts[name][0] == "differs")
        gds = f"{key[0]}/{key[1]}" + (f"+{arguments.filler}" if key in joined else "")
        if changes.is_empty() and labels.is_empty() and not cells:
            unchanged_rows.append([layer_label(names, key), gds])
        else:
            changed_keys.append(key)
            changed_rows.append([layer_label(names, key), gds,
                                 f"{changes.area() * dbu * dbu:.3f}", changes.count(), labels.count(),
                                 box_text(changes.bbox(), dbu), ", ".join(cells[:3]) or "-"])
        difference.forget(key)
    lap("top-level XOR")

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    outline_rows = []
    for (cell_name, trans, _, source, sides), found in zip(placed, hits):
        if len(set(sides)) < 2:
            found.append(f"placed in {sides[0]} only")
        if verdicts.get(cell_name, ("same",))[0] in ("differs", "new", "removed"):
            found.append(f"cell {verdicts[cell_name][0]}")
        kind = "partition" if cell_name == arguments.partition else "macro"
        origin = f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {trans.to_s().split()[0]}"
        outline_rows.append([kind, cell_name, origin, source, "changed: " + "; ".join(found) if found else "unchanged"])
    outline_failed = any(hits)

    cell_failed = [name for name, (verdict, _) in verdicts.items() if verdict == "differs"]
    frozen = [row[0] for row, key in zip(changed_rows, changed_keys)
              if changeable is not None and key[0] not in changeable]
    status = 1 if cell_failed or outline_failed or frozen else 0

    lines = [f"Mask comparison of {arguments.top}, partition {arguments.partition}", ""]
    lines.extend(table([["base", digests[arguments.base], arguments.base],
                        ["ECO", digests[arguments.eco], arguments.eco]], ["File", "sha256", "Path"]))
    lines.append("")
    lines.append(f"Layer names: {map_path or 'none found, layers are given by number'}")
    lines.append(f"Database unit: {dbu} um, threads: {threads}, tiles: {TILE_UM:.0f} um")
    lines.append(f"Top-level instances: {sum(base_instances.values())} in base, {sum(eco_instances.values())} in ECO, "
                 f"{sum(base_only.values())} only in base, {sum(eco_only.values())} only in ECO")

    lines += ["", f"Changed layers ({len(changed_rows)})", ""]
    if changed_rows:
        lines.extend(table(changed_rows, ["Layer", "GDS", "XOR area um2", "XOR polygons", "Labels",
                                          "Bounding box of changes (um)", "Cells that differ"]))
        if any(row[-1] != "-" for row in changed_rows):
            lines += ["", "A cell that differs adds its own XOR at every instance, so on its layers the",
                      "area is an upper bound of the flat XOR."]
    else:
        lines.append("none")

    lines += ["", f"Unchanged layers ({len(unchanged_rows)})", ""]
    lines.extend(table(unchanged_rows, ["Layer", "GDS"]) if unchanged_rows else ["none"])

    lines += ["", f"Fill of {arguments.top}, counted above with its metal ({len(fill_rows)} layers)", ""]
    lines.extend(table(fill_rows, ["Layer", "GDS", "Base", "ECO", "Kept", "Removed", "Added"])
                 if fill_rows else ["none"])

    counts = collections.Counter(verdict for verdict, _ in verdicts.values())
    lines += ["", "Child cells (" + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())) + ")", ""]
    cell_rows = sorted(([name, verdict, detail] for name, (verdict, detail) in verdicts.items()),
                       key=lambda row: (row[1] == "same", row[0]))
    lines.extend(table(cell_rows, ["Cell", "Verdict", "Detail"]))

    lines += ["", f"Outlines ({len(outline_rows)})", ""]
    lines.extend(table(outline_rows, ["Kind", "Cell", "Origin (um)", "Outline", "Verdict"]))

    passed = "PASS, no child cell and no outline changed"
    if changeable is not None:
        passed += ", and no layer outside " + ", ".join(arguments.changeable.split(","))
    lines += ["", "Result: " + (passed if status == 0 else
                                "FAIL, " + ", ".join(filter(None, [
                                    f"{len(cell_failed)} child cells differ" if cell_failed else "",
                                    "a change lies inside an outline" if outline_failed else "",
                                    f"{', '.join(frozen)} changed, which the change may not alter" if frozen else ""])))]
    lines.append("Masks changed: " + (", ".join(row[0] for row in changed_rows) or "none"))
    changed_fill = [f"{row[0]} {row[5]} removed, {row[6]} added" for row in fill_rows if row[5] or row[6]]
    lines.append("Fill changed: " + ("; ".join(changed_fill) or "none"))
    lap("report")
    return lines, status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# spare_picture.py : floorplan drawing with the spare clusters
# ===========================================================================

import argparse
import re
import sys


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes.get(master, (0.0, 0.0))
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((name, master, x, y, width, height, place.group(3)))
    return die, cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--partition", help="the partition's DEF, whose clusters are drawn in each instance")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=float, default=900)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lefs)
    die, cells = read_def(arguments.def_file, sizes)
    inner = []
    if arguments.partition:
        inner_die, inner_cells = read_def(arguments.partition, sizes)
        inner = [cell for cell in inner_cells if cell[0].startswith("spare_")]
    scale = arguments.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def box(x, y, width, box_height, style):
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>\n' % (
            (x - die[0]) * scale, height - (y - die[1] + box_height) * scale,
            max(width * scale, 0.5), max(box_height * scale, 0.5), style)

    # macros, then the cells by cluster
    shapes = [box(die[0], die[1], die[2] - die[0], die[3] - die[1], 'fill="#f4f4f4" stroke="#444"')]
    clusters = {}
    logic = 0
    for name, master, x, y, width, cell_height, orient in cells:
        spare = re.match(r"spare_(\d+)_", name)
        if master == "acq_subband":
            shapes.append(box(x, y, width, cell_height, 'fill="#c9d7ea" stroke="#36507a"'))
            # partition clusters, placed by the instance's orientation
            for inner_name, _, inner_x, inner_y, inner_width, inner_height, _ in inner:
                local_x, local_y = inner_x + inner_width / 2, inner_y + inner_height / 2
                if orient in ("S", "FN"):
                    local_x = width - local_x
                if orient in ("S", "FS"):
                    local_y = cell_height - local_y
                key = (name, int(re.match(r"spare_(\d+)_", inner_name).group(1)))
                clusters.setdefault(key, []).append((x + local_x, y + local_y, 0.0, 0.0))
        elif master.startswith("RM_IHPSG13"):
            shapes.append(box(x, y, width, cell_height, 'fill="#d9c9a3" stroke="#7a6336"'))
        elif spare:
            clusters.setdefault(int(spare.group(1)), []).append((x, y, width, cell_height))
        else:
            logic += 1
    for members in clusters.values():
        x0 = min(member[0] for member in members)
        y0 = min(member[1] for member in members)
        x1 = max(member[0] + member[2] for member in members)
        y1 = max(member[1] + member[3] for member in members)
        centre_x = ((x0 + x1) / 2 - die[0]) * scale
        centre_y = height - ((y0 + y1) / 2 - die[1]) * scale
        shapes.append('<circle cx="%.1f" cy="%.1f" r="3.5" fill="#d02020"/>\n' % (centre_x, centre_y))
    if not clusters:
        print("spare_picture: no spare cells in %s" % arguments.def_file, file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">\n' % (
            arguments.width, height))
        handle.write("<!-- written by scripts/spare_picture.py from %s -->\n" % arguments.def_file.split("/")[-1])
        handle.writelines(shapes)
        handle.write("</svg>\n")
    print("spare_picture: %d clusters, %d other cells, %s" % (len(clusters), logic, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# fill_keepouts.py : wider fill space around chosen nets of a DEF
# ===========================================================================

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"FAIL keepouts: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Keep fill further from chosen nets.")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--clock", action="store_true", help="every net of USE CLOCK")
parser.add_argument("--nets", help="file of further net names, one a line, '#' comments")
parser.add_argument("--space", type=float, required=True, help="space on the net's own layer, um")
parser.add_argument("--adjacent", type=float, required=True, help="space on the layers above and below, um")
parser.add_argument("--reach", type=float, default=0.3,
                    help="half the widest wire or via pad of the nets on Metal1 to Metal5, from the centre line, um")
parser.add_argument("--top-reach", type=float, default=1.0, help="the same on TopMetal1 and TopMetal2, um")
args = parser.parse_args()

wanted = set()
if args.nets:
    try:
        for line in open(args.nets):
            name = line.split("#", 1)[0].strip()
            if name:
                wanted.add(name)
    except OSError as error:
        fail(str(error))

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
if not units:
    fail(f"{args.def_file} has no distance units")
scale = int(units.group(1))
nets_section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
if not nets_section:
    fail(f"{args.def_file} has no NETS section")

point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
boxes = []
found = set()
for record in nets_section.group(1).split(";"):
    header = re.match(r"\s*-\s+(\S+)", record)
    if not header:
        continue
    name = header.group(1)
    if not ((args.clock and "+ USE CLOCK" in record) or name in wanted):
        continue
    found.add(name)
    for statement in re.split(r"\+\s*ROUTED|\bNEW\b", record)[1:]:
        fields = statement.split()
        if not fields or fields[0] not in LAYERS:
            continue
        layer = fields[0]
        points = []
        x = y = None
        for match in point.finditer(statement):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect and points:
            dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
            x, y = points[0]
            boxes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            continue
        if len(points) == 1:
            points.append(points[0])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        # a via at the last point reaches the layer above
        last = statement.split(")")[-1].split()
        if last and not last[0].startswith("RECT") and layer != LAYERS[-1] and points:
            x, y = points[-1]
            boxes.append((LAYERS[LAYERS.index(layer) + 1], x, y, x, y))

missing = sorted(wanted - found)
if missing:
    fail(f"{len(missing)} nets are not routed in {args.def_file}: {' '.join(missing[:5])}")
if not boxes:
    fail("no routing of the chosen nets")

# The keep-out counts from the wire's edge, which lies up to the reach
# from the routing's centre line.
def reach(layer):
    return int(round((args.top_reach if layer.startswith("Top") else args.reach) * scale))


same = int(round(args.space * scale))
adjacent = int(round(args.adjacent * scale))
count = 0
with open(args.output, "w") as stream:
    for layer, x0, y0, x1, y1 in boxes:
        index = LAYERS.index(layer)
        grow = same + reach(layer)
        stream.write(f"{layer} {x0 - grow} {y0 - grow} {x1 + grow} {y1 + grow}\n")
        count += 1
        grow = adjacent + reach(layer)
        for other in (index - 1, index + 1):
            if 0 <= other < len(LAYERS):
                stream.write(f"{LAYERS[other]} {x0 - grow} {y0 - grow} {x1 + grow} {y1 + grow}\n")
                count += 1
print(f"keepouts: {len(found)} nets, {len(boxes)} pieces of routing, {count} keep-outs "
      f"({args.space:g} um on the layer, {args.adjacent:g} um above and below, from a reach of {args.reach:g} um, "
      f"{args.top_reach:g} um on the top metals)")

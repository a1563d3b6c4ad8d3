#!/usr/bin/env python3
# ===========================================================================
# power_sources.py : supply feed points for sign-off from a DEF
# ===========================================================================

import argparse
import re
import sys

PITCH_UM = 75.6
FEED_LAYER = "TopMetal1"
RAILS = {"VDD": 0.5, "VSS": 1.0}


def read_def(path):
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    nets = {}
    if special:
        for block in re.split(r"^\s*-\s+", special.group(0), flags=re.M)[1:]:
            name = block.split()[0]
            nets[name] = block
    return units, die, nets


# Vertical straps of one net on the feed layer, as (x, low y, high y) in DEF units.
def vertical_straps(block):
    straps = []
    for segment in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
        words = segment.split()
        if len(words) < 2 or words[0] != FEED_LAYER:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        if len(points) < 2:
            continue
        first_x, first_y = points[0]
        second_x, second_y = points[1]
        second_x = first_x if second_x == "*" else second_x
        second_y = first_y if second_y == "*" else second_y
        if first_x != second_x:
            continue
        low, high = sorted((int(first_y), int(second_y)))
        straps.append((int(first_x), low, high))
    for match in re.finditer(r"\+\s*RECT\s+" + FEED_LAYER + r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
        left, low, right, high = (int(value) for value in match.groups())
        if high - low > right - left:
            straps.append(((left + right) // 2, low, high))
    return straps


# Each rail of the chip's TopMetal2 has one horizontal strap a pitch, VDD
# half a pitch above each multiple of the pitch and VSS on it.
def feed_points(units, die, block, offset):
    points = []
    for x, low, high in sorted(set(vertical_straps(block))):
        row = 0
        while True:
            y = round((row + offset) * PITCH_UM * units)
            row += 1
            if y > die[3]:
                break
            if low <= y <= high:
                points.append((x / units, y / units))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off feed points of a level from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("name")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units, die, nets = read_def(arguments.def_file)
    lines = [
        "# " + "=" * 75,
        f"# {arguments.output.rsplit('/', 1)[-1]} : supply feed points of {arguments.name}",
        "# " + "=" * 75,
        "",
        "[power]",
    ]
    for net, offset in RAILS.items():
        if net not in nets:
            sys.exit(f"power_sources: {arguments.def_file} has no special net {net}")
        points = feed_points(units, die, nets[net], offset)
        if not points:
            sys.exit(f"power_sources: no {FEED_LAYER} strap of {net} meets a feed row")
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{FEED_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"{net}: {len(points)} feed points")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

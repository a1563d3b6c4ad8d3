#!/usr/bin/env python3
# ===========================================================================
# corner_rules.py : extraction rules with corner-scaled capacitance
# ===========================================================================
"""Write a copy of an extraction rules file whose capacitances are scaled.

The copy is a run-time file in the build folder. Resistance tables
(RESOVER) are copied as they are, and in every other table the coupling
and ground columns of each distance row (the second and third; the fourth
holds resistance) are multiplied by the factor.
"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("scale", type=float)
parser.add_argument("output")
args = parser.parse_args()

table = re.compile(r"^Metal \d+ (\S+)")
row = re.compile(r"^\s*[-+0-9.eE]+(\s+[-+0-9.eE]+){3}\s*$")

scaled = 0
kind = None
in_table = False
with open(args.rules) as source, open(args.output, "w") as target:
    for line in source:
        match = table.match(line)
        if match:
            kind = match.group(1)
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and kind != "RESOVER" and row.match(line):
            fields = line.split()
            fields[1] = "%g" % (float(fields[1]) * args.scale)
            fields[2] = "%g" % (float(fields[2]) * args.scale)
            line = " ".join(fields) + "\n"
            scaled += 1
        target.write(line)

if scaled == 0:
    raise SystemExit("corner_rules: no capacitance row found in " + args.rules)
print("corner rules: %d rows scaled by %g into %s" % (scaled, args.scale, args.output))

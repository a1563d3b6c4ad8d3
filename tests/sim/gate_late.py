#!/usr/bin/env python3
# ===========================================================================
# gate_late.py : delay one clock gate's enable by a cycle
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="RTL file to change in place")
parser.add_argument("gate", help="instance name of the clock_gate")
args = parser.parse_args()

text = open(args.source).read()
instance = re.search(r"^([ \t]*)clock_gate\s+" + re.escape(args.gate) + r"\s*\((.*?)\);", text, re.S | re.M)
if not instance:
    sys.exit(f"{args.gate}: no such clock_gate in {args.source}")
indent, pins = instance.group(1), instance.group(2)
enable = re.search(r"\.enable\s*\(\s*([^()]+?)\s*\)", pins)
clock = re.search(r"\.clk\s*\(\s*([^()]+?)\s*\)", pins)
if not enable or not clock:
    sys.exit(f"{args.gate}: enable or clock not found")

late = enable.group(1) + "_late"
flop = (f"{indent}logic {late};\n\n"
        f"{indent}always_ff @(posedge {clock.group(1)}) begin\n"
        f"{indent}    {late} <= {enable.group(1)};\n"
        f"{indent}end\n\n")
changed = instance.group(0).replace(enable.group(0), f".enable      ({late})")
text = text[:instance.start()] + flop + changed.lstrip("\n") + text[instance.end():]
open(args.source, "w").write(text)
print(f"{args.gate}: enable {enable.group(1)} delayed to {late} in {args.source}")

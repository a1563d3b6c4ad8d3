# ===========================================================================
# break_model.py : copy of a timing model with one port's hold lowered
# ===========================================================================

import re
import sys

source, output, port, lowering = sys.argv[1:5]
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")

pin = None
hold = False
values = False
lowered = 0
lines = []
with open(source) as model:
    for line in model:
        opened = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if opened:
            pin, hold = opened.group(1), False
        kind = re.search(r"timing_type\s*:\s*(\w+)", line)
        if kind:
            hold = pin == port and kind.group(1) in ("hold_rising", "hold_falling")
        if hold and "values" in line:
            values = True
            lowered += 1
        if values:
            line = NUMBER.sub(lambda match: f"{float(match.group()) - float(lowering):.5f}", line)
            values = ");" not in line
        lines.append(line)

if not lowered:
    sys.exit(f"no hold table of {port} in {source}")
with open(output, "w") as model:
    model.writelines(lines)
print(f"lowered {lowered} hold tables of {port} by {lowering} ns in {output}")

#!/usr/bin/env python3
# ===========================================================================
# fill_parasitics.py : floating fill's setup bound from two extractions
# ===========================================================================

import argparse
import re
import sys

# The unfilled and grounded extractions of one layout share their nets,
# nodes and resistors, and differ in capacitance only. The bound keeps
# each capacitor of the unfilled extraction and adds the Miller factor
# times what grounded fill adds to it:
#
#     C = C_unfilled + MILLER * max(0, C_grounded - C_unfilled)
#
# A capacitor that the fill lowers, by screening, keeps its unfilled value.
# The two extractions also differ by up to a few percent in some wires'
# resistance, and each resistor keeps the larger.


def fail(message):
    print(f"FAIL parasitics: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Bound floating fill's capacitance for setup.")
parser.add_argument("--unfilled", required=True)
parser.add_argument("--grounded", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--miller", type=float, default=2.0)
parser.add_argument("--generator", default="fill_parasitics.py")
args = parser.parse_args()

try:
    unfilled = open(args.unfilled)
    grounded = open(args.grounded)
except OSError as error:
    fail(str(error))

output = open(args.output, "w")


def nets_of(stream, name):
    """Header lines, then each net as (header, conn, ground, coupling, res)."""
    header = []
    net = None
    part = None
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if line.startswith("*D_NET"):
            if net is not None:
                fail(f"{name} line {number}: net {net[0].split()[1]} has no *END")
            net = [line, [], {}, {}, []]
            part = None
        elif net is None:
            header.append(line)
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                pass
        elif line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
            net[4].append(line)
        elif line.startswith("*END"):
            yield header, net
            header = []
            net = None
        elif part == "conn":
            net[1].append(line)
        elif part == "cap" and len(fields) == 3:
            net[2][fields[1]] = value(fields[2], f"{name} line {number}")
        elif part == "cap" and len(fields) == 4:
            key = (fields[1], fields[2])
            net[3][key] = net[3].get(key, 0.0) + value(fields[3], f"{name} line {number}")
        elif part == "res":
            net[4].append(line)
        elif fields:
            fail(f"{name} line {number}: unparsed '{line.strip()}'")
    if net is not None:
        fail(f"{name}: the last net has no *END")
    yield header, None


def value(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no capacitance")


def bound(low, high):
    return low + args.miller * max(0.0, high - low)


nets = 0
added = 0.0
lowered = 0
for (header_u, net_u), (header_g, net_g) in zip(nets_of(unfilled, args.unfilled), nets_of(grounded, args.grounded)):
    differ = [a for a, b in zip(header_u, header_g) if a != b and not a.startswith("*DATE")]
    if differ or len(header_u) != len(header_g):
        fail(f"the headers differ near '{differ[0].strip() if differ else 'their end'}'")
    output.writelines(header_g)
    if net_u is None or net_g is None:
        if net_u is not None or net_g is not None:
            fail("the two extractions hold different numbers of nets")
        break
    name = net_u[0].split()[1]
    if name != net_g[0].split()[1]:
        fail(f"nets differ, {name} and {net_g[0].split()[1]}")
    if net_u[1] != net_g[1]:
        fail(f"net {name}: connections differ")
    resistors = []
    for line_u, line_g in zip(net_u[4], net_g[4]):
        fields_u, fields_g = line_u.split(), line_g.split()
        if fields_u[:-1] != fields_g[:-1] or len(net_u[4]) != len(net_g[4]):
            fail(f"net {name}: resistors differ, '{line_u.strip()}' and '{line_g.strip()}'")
        if line_u.startswith("*RES"):
            resistors.append(line_u)
        else:
            ohms = max(value(fields_u[-1], name), value(fields_g[-1], name))
            resistors.append(" ".join(fields_u[:-1] + [f"{ohms:.6g}"]) + "\n")
    if set(net_u[2]) != set(net_g[2]):
        fail(f"net {name}: grounded capacitors sit on other nodes")
    lines = []
    total = 0.0
    for node, low in net_u[2].items():
        high = net_g[2][node]
        cap = bound(low, high)
        lowered += high < low
        added += cap - low
        total += cap
        lines.append((node, cap))
    couplings = []
    for key in list(net_u[3]) + [key for key in net_g[3] if key not in net_u[3]]:
        low = net_u[3].get(key, 0.0)
        high = net_g[3].get(key, 0.0)
        cap = bound(low, high)
        lowered += high < low
        added += cap - low
        total += cap
        couplings.append((key, cap))
    output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    output.writelines(net_u[1])
    output.write("*CAP\n")
    index = 0
    for node, cap in lines:
        index += 1
        output.write(f"{index} {node} {cap:.6g}\n")
    for (first, second), cap in couplings:
        index += 1
        output.write(f"{index} {first} {second} {cap:.6g}\n")
    output.writelines(resistors)
    output.write("*END\n\n")
    nets += 1

if nets == 0:
    fail("no nets read")
output.close()
print(f"parasitics: {nets} nets, {added:.4f} units of capacitance added with Miller factor {args.miller:g}, "
      f"{lowered} capacitors kept at their unfilled value where grounded fill lowered them")

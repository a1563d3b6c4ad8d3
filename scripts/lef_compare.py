#!/usr/bin/env python3
# ===========================================================================
# lef_compare.py : pins and size of two abstracts of one block
# ===========================================================================

import re
import sys


def read(path):
    text = open(path).read()
    pins = dict((name, block) for block, name in re.findall(r"(  PIN (\S+)\n.*?  END \2\n)", text, re.S))
    size = re.findall(r"^\s*(SIZE .*?;|ORIGIN .*?;|CLASS .*?;)", text, re.M)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    shapes = obstruction.group(1).count("RECT") if obstruction else 0
    return pins, size, shapes


def main():
    if len(sys.argv) != 3:
        print("usage: lef_compare.py BASE.lef ECO.lef", file=sys.stderr)
        return 2
    try:
        base, eco = read(sys.argv[1]), read(sys.argv[2])
    except OSError as error:
        print("lef_compare: FAIL, %s" % error)
        return 2
    if not base[0] or not base[1]:
        print("lef_compare: FAIL, %s holds no pin or no size" % sys.argv[1])
        return 2
    changed = sorted(set(base[0]) ^ set(eco[0]) | {name for name in base[0] if base[0][name] != eco[0].get(name)})
    if changed or base[1] != eco[1]:
        print("lef_compare: FAIL, pins or size differ: %s" % " ".join(changed[:10] or ["size"]))
        return 1
    print("lef_compare: PASS, %d pins and the size as in the base; blockage shapes %d in the base, %d now" % (
        len(base[0]), base[2], eco[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# fill_checks.py : fill and outline check on synthetic levels
# ===========================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "fill_check.py")

# A 200 x 100 um level with its corridor from x = 0 to 60 um. The clean
# level holds one fill square on each of Metal2 and TopMetal1, well clear
# of every keep-out.
CORRIDOR = "0 60"
CLEAN = [
    ((10, 22), (100.0, 40.0, 105.0, 45.0)),
    ((126, 22), (120.0, 40.0, 128.0, 48.0)),
]

CASES = [
    # name, extra shapes ((layer, datatype), box in um), expected exit, expected line
    ("clean",    [],                                            0, "fill check: PASS"),
    ("corridor", [((126, 22), (62.0, 60.0, 68.0, 66.0))],       1, "FAIL corridor: 1 TopMetal1 fill shapes"),
    ("margin",   [((30, 22), (2.0, 0.30, 4.0, 2.30))],          1, "FAIL margin: 1 Metal3 fill shapes within 0.42 um"),
    ("outline",  [((31, 0), (199.0, 50.0, 200.24, 60.0))],      1, "FAIL outline: 31/0 reaches"),
    ("space",    [((10, 22), (105.3, 40.0, 107.3, 42.0))],      1, "FAIL space: 1 pairs of Metal2 fill shapes"),
]


def draw(path, extra):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_top")
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 200, 100))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(20, 10, 180, 11))
    for (layer, datatype), box in CLEAN + extra:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep", help="folder for the layouts, kept after the run")
    arguments = parser.parse_args()
    folder = arguments.keep or tempfile.mkdtemp(prefix="fill_checks_")
    os.makedirs(folder, exist_ok=True)

    cases = [(name, extra, status, line) for name, extra, status, line in CASES]
    cases.append(("missing", None, 2, "FAIL fill check:"))
    expected = 0
    for name, extra, status, line in cases:
        gds = os.path.join(folder, f"{name}.gds")
        if extra is not None:
            draw(gds, extra)
        command = [sys.executable, CHECK, gds, "--top", "fill_top", "--corridor", CORRIDOR]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == status and line in output:
            expected += 1
            print(f"PASS {name}: exit {result.returncode}, '{line}'")
        else:
            print(f"FAIL {name}: exit {result.returncode}, expected {status} and '{line}'")
            print(output)
    print(f"fill checks: {expected} of {len(cases)} cases as expected")
    return 0 if expected == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())

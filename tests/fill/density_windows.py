# ===========================================================================
# density_windows.py : slid density windows on synthetic layouts
# ===========================================================================

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
MEASURE = os.path.join(HERE, "..", "..", "scripts", "fill_density.py")

LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
PITCH = 10.0
WIDTH = 3.0


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def draw(path, width, height, holes):
    # Stripes of 3 um at a 10 um pitch cover exactly 30% of every window
    # on the 50 um grid. holes: layer name -> list of empty boxes, um
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dens_top")
    outline = db.DBox(0, 0, width, height)
    top.shapes(layout.layer(189, 4)).insert(outline)
    for name, layer in LAYERS.items():
        stripes = db.Region()
        x = 0.0
        while x + WIDTH <= width:
            stripes.insert(db.DBox(x, 0, x + WIDTH, height).to_itype(layout.dbu))
            x += PITCH
        for hole in holes.get(name, []):
            stripes -= db.Region(hole.to_itype(layout.dbu))
        top.shapes(layout.layer(layer, 0)).insert(stripes)
    layout.write(path)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def measure(gds, deck, name):
    command = [sys.executable, MEASURE, gds, "--top", "dens_top", "--deck", deck, "--no-deck",
               "--name", name, "--workers", "2"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", default=os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc"))
    parser.add_argument("--keep", help="folder for the layouts and reports, kept after the run")
    arguments = parser.parse_args()

    if arguments.keep:
        os.makedirs(arguments.keep, exist_ok=True)
        return run_cases(arguments.keep, arguments.deck)
    with tempfile.TemporaryDirectory(prefix="density_windows_") as work:
        return run_cases(work, arguments.deck)


def run_cases(work, deck):
    patch = db.DBox(650, 650, 1050, 1050)
    draw(os.path.join(work, "clean.gds"), 1700, 1700, {})
    draw(os.path.join(work, "hole.gds"), 1700, 1700, {"Metal2": [patch]})
    draw(os.path.join(work, "short.gds"), 1700, 600, {})

    # name, layout, exit status, text that the report must hold
    cases = [
        ("clean", "clean.gds", 0, "clean: slid windows PASS"),
        ("hole", "hole.gds", 1, "FAIL Metal2: "),
        ("hole least window", "hole.gds", 1, "the least 22.50% at (250.00,250.00)"),
        ("short", "short.gds", 0, "short: slid windows not judged"),
        ("missing", "missing.gds", 2, "FAIL density: "),
    ]
    failed = 0
    for name, gds, status, text in cases:
        found, report = measure(os.path.join(work, gds), deck, name.split()[0])
        open(os.path.join(work, name.replace(" ", "_") + ".txt"), "w").write(report)
        others = [line for line in report.splitlines() if line.startswith("FAIL") and "Metal2" not in line]
        if found == status and text in report and not (name == "hole" and others):
            print(f"PASS {name}: exit {found}, '{text}'")
        else:
            failed += 1
            print(f"FAIL {name}: exit {found}, expected {status} and '{text}'")
            print(report)
    print(f"density windows: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())

# ===========================================================================
# handoff_readme.py : README of the hand-off folder
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap


def corner_of(name):
    found = re.search(r"_(slow|typ|fast)_([0-9p]+V)_(m?[0-9]+C)", name)
    if not found:
        return None
    voltage = found.group(2).replace("p", ".").replace("V", " V")
    temperature = found.group(3).replace("m", "-").replace("C", " C")
    return found.group(1), voltage, temperature


def revision(path):
    with open(path, errors="replace") as liberty:
        for _, line in zip(range(60), liberty):
            found = re.search(r"revision\s*:\s*\"?\$?Revision:\s*([0-9.]+)", line)
            if found:
                return found.group(1)
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as content:
        for block in iter(lambda: content.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def paragraph(text, prefix=""):
    return textwrap.wrap(text, width=75, initial_indent=prefix, subsequent_indent=" " * len(prefix)) + [""]


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--origin", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="MODE:CORNER")
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE, cells first")
    parser.add_argument("--exempt", nargs="*", default=[], help="MODE=PORT")
    arguments = parser.parse_args()

    folder = arguments.folder
    corners = {}
    for entry in arguments.liberty:
        corner, path = entry.split("=", 1)
        corners.setdefault(corner, []).append(path)

    out = []
    title = "acq_top hand-off views"
    out += [title, "=" * len(title), ""]
    out += paragraph(f"These views of ``acq_top`` were written by ``make views-top`` from "
                     f"{arguments.origin}. The port delays of every SDC are "
                     "numbers measured on this layout, so a view set must not be mixed with "
                     "the files of another layout.")

    # -----------------------------------------------------------------------
    # Views
    # -----------------------------------------------------------------------

    described = [
        (r"acq_top\.gds$", "layout, SRAMs and the four partitions merged, top cell acq_top"),
        (r"acq_top\.lef$", "abstract: pins with layers, supply pins on TopMetal1, blockages"),
        (r"acq_top\.v$", "netlist of the routed top, with its antenna diodes"),
        (r"acq_subband\.v$", "netlist of the routed partition, with its antenna diodes"),
        (r"acq_top_(\w+)\.min\.spef$", "sign-off's unfilled parasitics of the top, {0} corner, for early paths"),
        (r"acq_subband_(\w+)\.min\.spef$", "sign-off's unfilled parasitics of the partition, {0} corner, for early paths"),
        (r"acq_top_(\w+)\.spef$", "parasitics of the top with the fill's setup bound, {0} corner, for late paths"),
        (r"acq_subband_(\w+)\.spef$", "parasitics of the partition with the fill's setup bound, {0} corner, for late paths"),
        (r"acq_subband_(\w+)\.lib$", "timing view of the partition, {0} corner, read with acq_top.v"),
        (r"acq_top_(\w+)_(\w+)\.lib$", "timing model of acq_top, mode {0}, {1} corner"),
        (r"acq_top\.(\w+)\.(\w+)\.sdc$", "constraints, mode {0}, {1} corner, standing alone"),
    ]
    rows = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if name == "README.rst" or not os.path.isfile(path):
            continue
        contents = "not a hand-off view"
        for pattern, text in described:
            found = re.match(pattern, name)
            if found:
                contents = text.format(*found.groups())
                break
        rows.append((name, contents, digest(path)))
    out += ["1 Views", "=======", "", "The folder holds the files in the following table.", ""]
    out += table(("File", "Contents", "SHA-256, first 16"), rows)
    out += [""]

    # -----------------------------------------------------------------------
    # Corners
    # -----------------------------------------------------------------------

    out += ["2 Corners", "=========", ""]
    out += paragraph("Each timing model and SDC was written in a session that held one mode "
                     "and the libraries of one corner, listed in the following table.")
    rows = []
    notes = []
    for corner, paths in corners.items():
        cells = paths[0]
        cell_pvt = corner_of(os.path.basename(cells))
        for path in paths:
            name = os.path.basename(path)
            pvt = corner_of(name)
            release = revision(path)
            detail = f"revision {release}" if release else ""
            rows.append((corner, name, detail))
            if pvt and cell_pvt and pvt[0] != cell_pvt[0]:
                notes.append(f"{name} is a {pvt[0]} view read at the {corner} corner")
            elif pvt and cell_pvt and pvt[1:] != cell_pvt[1:] and name != os.path.basename(cells):
                notes.append(f"{name} is characterized at {pvt[1]}, {pvt[2]}, the cells at "
                             f"{cell_pvt[1]}, {cell_pvt[2]}")
    out += table(("Corner", "Liberty", "Release"), rows)
    out += [""] + paragraph("Modes and corners of the timing models and SDC: "
                            + ", ".join(view.replace(":", " ") for view in arguments.views) + ".")

    # -----------------------------------------------------------------------
    # Estimates
    # -----------------------------------------------------------------------

    out += ["3 Estimates", "===========", ""]
    out += paragraph("The following parts of the views are estimates and are marked so wherever "
                     "their figures are quoted:")
    estimates = [
        "The SRAMs enter the parasitics as their LEF abstracts, so the SPEF of"
        " wires over and beside an SRAM sees its blockages, not its metal (estimate).",
        "Paths through an SRAM are timed by the kit's Liberty of the SRAM, a model of"
        " its timing and not of its layout (estimate).",
        "The partition is timed by its own timing views, written from its routed"
        " layout. Port paths that start in a partition (scan_out) rest on them (estimate).",
    ]
    estimates += [f"{note} (estimate for paths through it)." for note in notes]
    typical_only = [os.path.basename(path) for corner, paths in corners.items() if corner != "typ"
                    for path in paths if corner_of(os.path.basename(path)) and
                    corner_of(os.path.basename(path))[0] == "typ"]
    if typical_only:
        estimates.append("Typical-only views read at other corners: " + ", ".join(sorted(set(typical_only)))
                         + " (estimate).")
    else:
        estimates.append("No view rests on a typical-only model: every macro has a view at each corner.")
    for text in estimates:
        out += paragraph(text, "* ")

    exempt = {}
    for entry in arguments.exempt:
        mode, port = entry.split("=", 1)
        exempt.setdefault(mode, []).append(port)
    if exempt:
        out += paragraph("The timing models hold no path exception. The ports in the following "
                         "table reach registers under a set_max_delay or false path of the SDC, "
                         "so their model arcs must be bounded by the chip's own constraints as "
                         "the block's SDC bounds them. Their model slacks are not compared with "
                         "the netlist's.")
        out += table(("Mode", "Ports"), [(mode, " ".join(ports)) for mode, ports in exempt.items()])
        out += [""]

    with open(os.path.join(folder, "README.rst"), "w") as readme:
        readme.write("\n".join(out))
    print(f"readme: wrote {os.path.join(folder, 'README.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

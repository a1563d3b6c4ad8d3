# ===========================================================================
# fill_summary.py : timing before and after fill, side by side
# ===========================================================================

import argparse
import os
import re
import sys

NUMBER = r"-?[0-9]+\.[0-9]+"


def read_rows(path, pattern):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        found = re.match(pattern, line)
        if found:
            key = found.group("key").split()
            rows[tuple(key)] = {name: float(value) for name, value in found.groupdict().items()
                                if name != "key" and value is not None}
    return rows


def figure(rows, key, name):
    entry = rows.get(key)
    return "n/a" if entry is None else f"{entry[name]:.3f}"


def table(title, keys, key_names, columns, variants, sources, lines, missing):
    lines.append(title)
    lines.append("")
    head = " ".join(f"{name:<11}" for name in key_names)
    groups = []
    for label, _ in columns:
        groups.append(" ".join(f"{variant:>9}" for variant in variants))
    lines.append(head + "  " + "  ".join(f"{label:^{len(group)}}" for (label, _), group in zip(columns, groups)))
    lines.append(" " * len(head) + "  " + "  ".join(groups))
    for key in keys:
        cells = []
        for _, name in columns:
            values = []
            for variant in variants:
                value = figure(sources[variant], key, name)
                if value == "n/a":
                    missing.add(f"{' '.join(key)} {variant}")
                values.append(f"{value:>9}")
            cells.append(" ".join(values))
        lines.append(" ".join(f"{part:<11}" for part in key) + "  " + "  ".join(cells))
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--variants", nargs="+", required=True)
    arguments = parser.parse_args()
    timing = os.path.join(arguments.work, "timing")
    lines = []
    missing = set()

    # levels alone: LEVEL VARIANT MODE CORNER setup TNS hold TNS
    level_rows = {}
    pattern = (rf"^(?P<level>\S+)\s+(?P<variant>\S+)\s+(?P<mode>\S+)\s+(?P<corner>\S+)\s+(?P<setup>{NUMBER})\s+"
               rf"(?P<setup_tns>{NUMBER})\s+(?P<hold>{NUMBER})\s+(?P<hold_tns>{NUMBER})")
    for line in open(os.path.join(timing, "levels.rows")) if os.path.exists(os.path.join(timing, "levels.rows")) else []:
        found = re.match(pattern, line)
        if found:
            values = found.groupdict()
            level_rows.setdefault(values["variant"], {})[(values["level"], values["mode"], values["corner"])] = \
                {name: float(values[name]) for name in ("setup", "setup_tns", "hold", "hold_tns")}
    keys = sorted({key for rows in level_rows.values() for key in rows},
                  key=lambda key: (key[0], key[1], ["slow", "typ", "fast"].index(key[2]) if key[2] in ("slow", "typ", "fast") else 9))
    table("Each level alone, with its own constraints (ns)", keys, ["level", "mode", "corner"],
          [("setup WNS", "setup"), ("setup TNS", "setup_tns"), ("hold WNS", "hold"), ("hold TNS", "hold_tns")],
          arguments.variants, {variant: level_rows.get(variant, {}) for variant in arguments.variants}, lines, missing)

    # flat: MODE CORNER setup TNS hold TNS boundary setup, boundary hold
    flat = {}
    corridor = {}
    for variant in arguments.variants:
        flat[variant] = read_rows(os.path.join(timing, variant, "flat_timing.rows"),
            rf"^(?P<key>(func|shift)\s+\S+)\s+(?P<setup>{NUMBER})\s+(?P<setup_tns>{NUMBER})\s+(?P<hold>{NUMBER})\s+"
            rf"(?P<hold_tns>{NUMBER})\s+(?P<boundary_setup>{NUMBER})\s+(?P<boundary_hold>{NUMBER})")
        corridor[variant] = read_rows(os.path.join(timing, variant, "corridor_coupling.rows"),
            rf"^(?P<key>(func|shift)\s+\S+)\s+\d+\s+(?P<largest>{NUMBER})\s+(?P<setup_without>{NUMBER})\s+"
            rf"(?P<setup_with>{NUMBER})\s+(?P<rise>{NUMBER})\s+(?P<setup_bound>{NUMBER})\s+(?P<hold_without>{NUMBER})\s+"
            rf"(?P<hold_with>{NUMBER})\s+(?P<hold_bound>{NUMBER})")
    keys = sorted({key for rows in flat.values() for key in rows}, key=lambda key: (key[0], key[1] != "slow"))
    table("Flat timing of the top with its four partitions (ns)", keys, ["mode", "corner"],
          [("setup WNS", "setup"), ("hold WNS", "hold"), ("setup across", "boundary_setup"), ("hold across", "boundary_hold")],
          arguments.variants, flat, lines, missing)
    keys = sorted({key for rows in corridor.values() for key in rows}, key=lambda key: (key[0], key[1] != "slow"))
    table("Corridor coupling bound of the partition (ns, fF)", keys, ["mode", "corner"],
          [("largest added", "largest"), ("setup without", "setup_without"), ("setup bound", "setup_bound"),
           ("hold bound", "hold_bound")],
          arguments.variants, corridor, lines, missing)

    # clock skew and insertion, clock-path transition and lane skew, as
    # their own checks tabulate them
    for check, title in (("clock_skew", "Clock skew and insertion"), ("clock_slew", "Clock-path transition"),
                         ("lane_skew", "Lane skew")):
        lines.append(f"{title} (ns)")
        lines.append("")
        for variant in arguments.variants:
            path = os.path.join(timing, variant, f"{check}.rows")
            if not os.path.exists(path):
                missing.add(f"{check} {variant}")
                continue
            for line in open(path):
                if line.strip():
                    lines.append(f"{variant:<9} {line.rstrip()}")
        lines.append("")

    if missing:
        lines.append("Not measured: " + ", ".join(sorted(missing)))
    print("\n".join(lines))
    if not level_rows or not any(flat.values()) or not any(corridor.values()):
        print("FAIL summary: a check left no rows")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

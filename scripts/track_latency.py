#!/usr/bin/env python3
# ===========================================================================
# track_latency.py : tracking latency runs at several lane phases
# ===========================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

RESULT = re.compile(
    r"RESULT l1_phase=(?P<l1_phase>\d+) l5_phase=(?P<l5_phase>\d+) jitter_ps=(?P<jitter>\d+) "
    r"l1_samples=(?P<l1_samples>\d+) l5_samples=(?P<l5_samples>\d+) "
    r"stamp_offset=(?P<offset_min>-?\d+)\.\.(?P<offset_max>-?\d+) "
    r"l1_latency=(?P<l1_min>-?\d+)\.\.(?P<l1_max>-?\d+) "
    r"l5_latency=(?P<l5_min>-?\d+)\.\.(?P<l5_max>-?\d+) failures=(?P<failures>\d+)")
PROBE = re.compile(r"PROBE read_latency=(\d+) checked=(\d+) failures=(\d+)")


def make_parser():
    parser = argparse.ArgumentParser(description="tracking latency at several lane clock phases")
    parser.add_argument("--command", required=True, help="simulator command that runs the bench")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", action="store_true", help="no read probe, ports only")
    parser.add_argument("--latency", type=int, default=4, help="FIFO read to port, core cycles")
    parser.add_argument("--stamp-offset", type=int, default=2,
                        help="release cycle in which the stamp counter is 0")
    parser.add_argument("--phases", type=int, default=8)
    parser.add_argument("--jitter-ps", type=int, default=200)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=2)
    return parser


def parse_arguments():
    return make_parser().parse_args()


# Each lane sees every phase in each pass, and the two lanes are paired
# differently in the two passes.
def plan_runs(phases, jitter_ps):
    runs = []
    for index in range(phases):
        runs.append((index, (3 * index + 5) % phases, 0, index + 1))
    for index in range(phases):
        runs.append((index, (5 * index + 2) % phases, jitter_ps, index + 101))
    return runs


def run_name(run):
    l1_phase, l5_phase, jitter_ps, _ = run
    return f"l1_{l1_phase}_l5_{l5_phase}_j{jitter_ps}"


def run_plusargs(run, cycles, latency):
    l1_phase, l5_phase, jitter_ps, seed = run
    return [
        f"+l1_phase={l1_phase}",
        f"+l5_phase={l5_phase}",
        f"+jitter_ps={jitter_ps}",
        f"+seed={seed}",
        f"+cycles={cycles}",
        f"+read_latency={latency}",
    ]


def simulate(arguments, run):
    command = shlex.split(arguments.command) + run_plusargs(run, arguments.cycles, arguments.latency)
    log = arguments.work / f"{run_name(run)}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    return run, status, log.read_text(errors="replace"), log


def judge(arguments, run, status, text, log):
    l1_phase, l5_phase, jitter_ps, _ = run
    row = {
        "l1_phase": f"{l1_phase}/{arguments.phases}",
        "l5_phase": f"{l5_phase}/{arguments.phases}",
        "jitter": f"+-{jitter_ps / 1000:.1f}" if jitter_ps else "0",
        "samples": "-",
        "offset": "-",
        "l1_latency": "-",
        "l5_latency": "-",
        "read": "-",
        "problems": [],
    }
    match = RESULT.search(text)
    if not match:
        row["problems"].append(f"no result line in {log}")
    else:
        values = {key: int(value) for key, value in match.groupdict().items()}
        row["samples"] = f"{values['l1_samples']}/{values['l5_samples']}"
        stamp_offsets = {values["offset_min"] - arguments.latency, values["offset_max"] - arguments.latency}
        row["offset"] = "/".join(str(value) for value in sorted(stamp_offsets))
        row["l1_latency"] = f"{values['l1_min']}/{values['l1_max']}"
        row["l5_latency"] = f"{values['l5_min']}/{values['l5_max']}"
        if values["failures"]:
            row["problems"].append(f"{values['failures']} port check failures")
        if stamp_offsets != {arguments.stamp_offset}:
            row["problems"].append(
                f"stamp offset {row['offset']}, expected {arguments.stamp_offset} for a latency of {arguments.latency}")
        if values["l1_min"] != values["l1_max"] or values["l5_min"] != values["l5_max"]:
            row["problems"].append("pin to port latency moved")
    probe = PROBE.search(text)
    if not arguments.netlist:
        if not probe:
            row["problems"].append("no read probe line")
        else:
            row["read"] = probe.group(1) if probe.group(3) == "0" else "FAIL"
            if probe.group(3) != "0" or probe.group(2) == "0":
                row["problems"].append(f"read probe: {probe.group(3)} failures in {probe.group(2)} reads")
    if status != 0:
        row["problems"].append(f"simulator exit status {status}")
    row["result"] = "FAIL" if row["problems"] else "pass"
    return row


def write_report(arguments, rows):
    columns = [
        ("phase L1", "l1_phase"),
        ("phase L5", "l5_phase"),
        ("jitter ns", "jitter"),
        ("samples L1/L5", "samples"),
        ("stamp offset", "offset"),
        ("latency L1 min/max", "l1_latency"),
        ("latency L5 min/max", "l5_latency"),
        ("read to port", "read"),
        ("result", "result"),
    ]
    widths = [max(len(title), *(len(row[key]) for row in rows)) for title, key in columns]
    lines = [
        "Tracking latency at several lane clock phases",
        "",
        f"core_clk 8.5747 ns, both lane clocks at exactly three core periods, "
        f"{arguments.cycles} core cycles a run",
        f"{'netlist' if arguments.netlist else 'RTL'}, expected FIFO read to port latency "
        f"{arguments.latency} cycles, stamp offset {arguments.stamp_offset}",
        "",
        "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)),
        "  ".join("-" * width for width in widths),
    ]
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) for (_, key), width in zip(columns, widths)).rstrip())
    lines.append("")
    failed = [row for row in rows if row["problems"]]
    for row in failed:
        for problem in row["problems"]:
            lines.append(f"{row['l1_phase']} {row['l5_phase']} jitter {row['jitter']}: {problem}")
    offsets = {row["offset"] for row in rows}
    if len(offsets) != 1:
        lines.append(f"stamp offset differs between runs: {', '.join(sorted(offsets))}")
    passed = not failed and len(offsets) == 1
    lines.append(f"TRACK LATENCY {'PASS' if passed else 'FAIL'}: {len(rows) - len(failed)} of {len(rows)} runs passed")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


def main():
    arguments = parse_arguments()
    arguments.work.mkdir(parents=True, exist_ok=True)
    runs = plan_runs(arguments.phases, arguments.jitter_ps)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, run), runs))
    rows = [judge(arguments, *result) for result in results]
    return 0 if write_report(arguments, rows) else 1


if __name__ == "__main__":
    sys.exit(main())

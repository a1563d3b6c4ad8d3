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
    r"l5_latency=(?P<l5_min>-?\d+)\.\.(?P<l5_max>-?\d+) lane_resets=(?P<lane_resets>\d+) "
    r"failures=(?P<failures>\d+)$", re.MULTILINE)
PROBE = re.compile(r"PROBE read_latency=(\d+) checked=(\d+) failures=(\d+) dropped=(\d+)$", re.MULTILINE)
LANE_RESET = re.compile(
    r"LANE_RESET lane=(?P<lane>[15]) offset_fs=(?P<offset>\d+) e1=(?P<e1>\d+) last_valid=(?P<last>-?\d+) "
    r"first_valid=(?P<first>-?\d+) first_sample=(?P<sample>-?\d+)$")
PROBE_CUT = re.compile(r"PROBE_CUT lane=(?P<lane>[15]) read=(?P<read>-?\d+)$")

# Lane resets of a run: nine, of which three go to L1, three to L5 and
# three to both lanes, so each lane sees twelve.
RESETS_PER_RUN = 9
LANE_EVENTS_PER_RUN = 12

# Fall of the lane reset after a core_clk rising edge, in fs (period
# 8,574,700 fs): just after the edge, 1.7 ns, just after the falling edge,
# 6.8 ns and just before the next edge.
RESET_OFFSETS = [1000, 1700000, 4300000, 6800000, 8573700]

# Cycles against E1, the first core_clk edge after the fall. The last
# valid ahead of the cut lies at E0, E1 or E2, and the dropped read was
# made in the cycle that starts at E-1, E0 or E1 (RTL, read probe). The
# release falls 12 cycles after the fall, so the read side runs again from
# E14 and no sample can reach the port before E18.
LAST_VALID_POSITIONS = {-1, 0, 1}
DROPPED_READ_POSITIONS = {-2, -1, 0}
FIRST_VALID_EARLIEST = 17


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
    parser.add_argument("--reset-offsets", type=int, nargs="*", default=RESET_OFFSETS,
                        help="lane reset falls after a core_clk edge, fs; one run each")
    parser.add_argument("--jobs", type=int, default=2)
    return parser


def parse_arguments():
    return make_parser().parse_args()


# Each lane sees every phase in each pass, and the two lanes are paired
# differently in the two passes. The lane reset runs follow, without
# jitter, one for each offset of the fall.
def plan_runs(phases, jitter_ps, reset_offsets):
    runs = []
    for index in range(phases):
        runs.append((index, (3 * index + 5) % phases, 0, index + 1, None))
    for index in range(phases):
        runs.append((index, (5 * index + 2) % phases, jitter_ps, index + 101, None))
    for index, offset in enumerate(reset_offsets):
        runs.append(((2 * index + 1) % phases, (5 * index + 3) % phases, 0, index + 201, offset))
    return runs


def run_name(run):
    l1_phase, l5_phase, jitter_ps, _, offset = run
    name = f"l1_{l1_phase}_l5_{l5_phase}_j{jitter_ps}"
    return name if offset is None else f"{name}_reset{offset}"


def run_plusargs(run, cycles, latency):
    l1_phase, l5_phase, jitter_ps, seed, offset = run
    plusargs = [
        f"+l1_phase={l1_phase}",
        f"+l5_phase={l5_phase}",
        f"+jitter_ps={jitter_ps}",
        f"+seed={seed}",
        f"+cycles={cycles}",
        f"+read_latency={latency}",
    ]
    if offset is not None:
        plusargs += [f"+lane_resets={RESETS_PER_RUN}", f"+reset_offset_fs={offset}"]
    return plusargs


def simulate(arguments, run):
    command = shlex.split(arguments.command) + run_plusargs(run, arguments.cycles, arguments.latency)
    log = arguments.work / f"{run_name(run)}.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    return run, status, log.read_text(errors="replace"), log


def judge_lane_resets(arguments, run, text, row):
    offset = run[4]
    problems = row["problems"]
    events = []
    for line in text.splitlines():
        if not line.startswith("LANE_RESET"):
            continue
        match = LANE_RESET.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        event = {key: int(value) for key, value in match.groupdict().items()}
        events.append(event)
        if event["offset"] != offset:
            problems.append(f"lane reset at {event['offset']} fs, planned at {offset} fs")
        if event["last"] not in LAST_VALID_POSITIONS:
            problems.append(f"L{event['lane']} reset at E1 = {event['e1']}: last valid {event['last']} cycles from E1")
        if event["first"] < FIRST_VALID_EARLIEST:
            problems.append(f"L{event['lane']} reset at E1 = {event['e1']}: valid back {event['first']} cycles after E1")
        if event["sample"] < 0:
            problems.append(f"L{event['lane']} reset at E1 = {event['e1']}: first sample driven before the release")
    expected = 0 if offset is None else LANE_EVENTS_PER_RUN
    if len(events) != expected:
        problems.append(f"{len(events)} lane reset results, expected {expected}")
    row["events"] = events

    cuts = []
    for line in text.splitlines():
        if not line.startswith("PROBE_CUT"):
            continue
        match = PROBE_CUT.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        cut = {key: int(value) for key, value in match.groupdict().items()}
        cuts.append(cut)
        if cut["read"] not in DROPPED_READ_POSITIONS:
            problems.append(f"L{cut['lane']} read {cut['read']} cycles from E1 dropped")
    if arguments.netlist and cuts:
        problems.append("read probe lines from a netlist run")
    row["cuts"] = cuts


def judge(arguments, run, status, text, log):
    l1_phase, l5_phase, jitter_ps, _, offset = run
    row = {
        "l1_phase": f"{l1_phase}/{arguments.phases}",
        "l5_phase": f"{l5_phase}/{arguments.phases}",
        "jitter": f"+-{jitter_ps / 1000:.1f}" if jitter_ps else "0",
        "reset": "-" if offset is None else f"{offset / 1e6:.6f}".rstrip("0").rstrip("."),
        "events": [],
        "cuts": [],
        "samples": "-",
        "offset": "-",
        "l1_latency": "-",
        "l5_latency": "-",
        "read": "-",
        "problems": [],
    }
    expected_events = 0 if offset is None else LANE_EVENTS_PER_RUN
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
        # A lane reset may move the pin to port latency, which the bench
        # holds fixed between resets.
        if offset is None and (values["l1_min"] != values["l1_max"] or values["l5_min"] != values["l5_max"]):
            row["problems"].append("pin to port latency moved")
        if values["lane_resets"] != expected_events:
            row["problems"].append(f"{values['lane_resets']} lane resets completed, expected {expected_events}")
    judge_lane_resets(arguments, run, text, row)
    probe = PROBE.search(text)
    if not arguments.netlist:
        if not probe:
            row["problems"].append("no read probe line")
        else:
            checked, failures, dropped = (int(probe.group(index)) for index in (2, 3, 4))
            row["read"] = probe.group(1) if failures == 0 else "FAIL"
            if failures or checked == 0:
                row["problems"].append(f"read probe: {failures} failures in {checked} reads")
            if dropped != expected_events or len(row["cuts"]) != dropped:
                row["problems"].append(
                    f"read probe: {dropped} reads dropped at lane resets ({len(row['cuts'])} listed), "
                    f"expected {expected_events}")
    elif probe:
        row["problems"].append("read probe line from a netlist run")
    if status != 0:
        row["problems"].append(f"simulator exit status {status}")
    row["result"] = "FAIL" if row["problems"] else "pass"
    return row


# Over all lane reset runs, each lane must have met every position of the
# read cadence against the fall.
def cut_coverage(arguments, rows):
    lines = []
    problems = []
    if not arguments.reset_offsets:
        return lines, problems
    for lane in (1, 5):
        last = sorted({event["last"] for row in rows for event in row["events"] if event["lane"] == lane})
        first = sorted({event["first"] for row in rows for event in row["events"] if event["lane"] == lane})
        sample = sorted({event["sample"] for row in rows for event in row["events"] if event["lane"] == lane})
        lines.append(f"L{lane} lane resets: last valid at E1 {', '.join(f'{value:+d}' for value in last)}, "
                     f"first valid E1 + {', '.join(map(str, first))}, "
                     f"first sample {', '.join(map(str, sample))} after the release")
        if set(last) != LAST_VALID_POSITIONS:
            problems.append(f"L{lane} lane resets did not meet every cadence position: last valid {last}")
        if not arguments.netlist:
            dropped = sorted({cut["read"] for row in rows for cut in row["cuts"] if cut["lane"] == lane})
            lines.append(f"L{lane} dropped reads at E1 {', '.join(f'{value:+d}' for value in dropped)}")
            if set(dropped) != DROPPED_READ_POSITIONS:
                problems.append(f"L{lane} dropped reads did not cover every cycle of the cut: {dropped}")
    return lines, problems


def write_report(arguments, rows):
    columns = [
        ("phase L1", "l1_phase"),
        ("phase L5", "l5_phase"),
        ("jitter ns", "jitter"),
        ("lane reset ns", "reset"),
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
        f"lane reset runs: {RESETS_PER_RUN} resets of 12 core cycles (L1, L5 and both), "
        f"falling the given time after a core_clk rising edge",
        "",
        "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)),
        "  ".join("-" * width for width in widths),
    ]
    for row in rows:
        lines.append("  ".join(row[key].ljust(width) for (_, key), width in zip(columns, widths)).rstrip())
    lines.append("")
    coverage, coverage_problems = cut_coverage(arguments, rows)
    lines += coverage
    if coverage:
        lines.append("")
    failed = [row for row in rows if row["problems"]]
    for row in failed:
        for problem in row["problems"]:
            lines.append(f"{row['l1_phase']} {row['l5_phase']} jitter {row['jitter']} reset {row['reset']}: {problem}")
    lines += coverage_problems
    offsets = {row["offset"] for row in rows}
    if len(offsets) != 1:
        lines.append(f"stamp offset differs between runs: {', '.join(sorted(offsets))}")
    passed = not failed and not coverage_problems and len(offsets) == 1
    lines.append(f"TRACK LATENCY {'PASS' if passed else 'FAIL'}: {len(rows) - len(failed)} of {len(rows)} runs passed")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


def main():
    arguments = parse_arguments()
    arguments.work.mkdir(parents=True, exist_ok=True)
    runs = plan_runs(arguments.phases, arguments.jitter_ps, arguments.reset_offsets)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, run), runs))
    rows = [judge(arguments, *result) for result in results]
    return 0 if write_report(arguments, rows) else 1


if __name__ == "__main__":
    sys.exit(main())

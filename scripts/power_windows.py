#!/usr/bin/env python3
# ===========================================================================
# power_windows.py : workload phases from the probes' events
# ===========================================================================

import argparse
import json
import sys

KINDS = ["forward_start", "inverse_start", "capture_start", "capture_done",
         "product_start", "code_write", "lag_end"]


def read_events(path):
    events = []
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) >= 3 and words[0] == "POWER":
                events.append((words[1], float(words[-1])))
    return events


def window(name, start, stop, events):
    counts = {kind: 0 for kind in KINDS}
    for kind, time in events:
        if kind in counts and start <= time < (stop if stop is not None else float("inf")):
            counts[kind] += 1
    return {"name": name, "from_ns": start, "to_ns": stop, "counts": counts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?", help="workload run of the RTL with both probes")
    parser.add_argument("--end-ns", type=float, help="end of the workload run")
    parser.add_argument("--json", required=True)
    parser.add_argument("--phase", help="print the phase's start in ps and end in ns from the JSON")
    arguments = parser.parse_args()

    if arguments.phase:
        with open(arguments.json) as source:
            for entry in json.load(source):
                if entry["name"] == arguments.phase:
                    stop = "" if entry["name"] == "whole" else f"{entry['to_ns']:.3f}"
                    print(f"{round(entry['from_ns'] * 1000)} {stop}")
                    return 0
        print(f"FAIL power windows: no phase {arguments.phase}", file=sys.stderr)
        return 1

    if arguments.log is None or arguments.end_ns is None:
        parser.error("the log and --end-ns are needed to write the phases")
    events = read_events(arguments.log)
    starts = [time for kind, time in events if kind == "start"]
    ends = [time for kind, time in events if kind == "dwell_end"]
    if len(starts) != 2 or len(ends) != 2:
        print(f"FAIL power windows: the workload gives {len(starts)} starts and {len(ends)} dwell ends, "
              "expected two of each", file=sys.stderr)
        return 1

    # The wait is the first stretch of the K = 2 dwell from the last lag
    # of a block to the next block's capture.
    captures = [time for kind, time in events if kind == "capture_start" and starts[1] < time < ends[1]]
    if len(captures) < 2:
        print("FAIL power windows: the K = 2 dwell has fewer than two captures", file=sys.stderr)
        return 1
    lags = [time for kind, time in events if kind == "lag_end" and captures[0] < time < captures[1]]
    if not lags:
        print("FAIL power windows: no lag word between the K = 2 dwell's first two captures", file=sys.stderr)
        return 1

    windows = [
        window("whole", 0.0, None, events),
        window("k1", starts[0], ends[0], events),
        window("k2", starts[1], ends[1], events),
        window("k2_wait", lags[-1], captures[1], events),
    ]
    windows[0]["to_ns"] = arguments.end_ns
    with open(arguments.json, "w") as out:
        json.dump(windows, out, indent=1)
    for entry in windows:
        print(f"{entry['name']:8s} {entry['from_ns']:14.3f} {entry['to_ns']:14.3f} ns  "
              + " ".join(f"{kind}={count}" for kind, count in entry["counts"].items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ===========================================================================
# diff_sim.py : release 2.2's RTL against this one, port by port
# ===========================================================================

import argparse
import concurrent.futures
import dataclasses
import glob
import hashlib
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import port_probe  # noqa: E402
import trace_compare  # noqa: E402
import track_latency  # noqa: E402

# RTL folders of each level, in the order of the Makefile's source lists
LEVEL_FOLDERS = {
    "acq_top":     ("common", "subband", "top"),
    "acq_subband": ("common", "subband"),
}

TRACK_BENCH = "tests/sim/track_latency_tb.sv"
SIM_TIMEOUT = 900


class BenchError(Exception):
    pass


@dataclasses.dataclass
class Run:
    name: str
    level: str
    top: str
    files: list
    plusargs: list
    kind: str


@dataclasses.dataclass
class Simulation:
    folder: pathlib.Path
    status: int
    seconds: float
    verdict: str
    reused: bool = False


def parse_arguments():
    parser = argparse.ArgumentParser(description="differential simulation of two RTL trees")
    parser.add_argument("--reference", required=True, type=pathlib.Path,
                        help="tree that holds the release's rtl/ and benches")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="tree that holds the RTL under test")
    parser.add_argument("--name", default="design", help="folder of the design's runs under --work")
    parser.add_argument("--release", required=True, help="commit of the reference")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--config", required=True, action="append", help="sign-off configuration")
    parser.add_argument("--models", default="", help="cell and SRAM models read before the RTL")
    parser.add_argument("--command", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--tool-version", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="runs whose name contains this text")
    parser.add_argument("--skip-list", type=pathlib.Path, help="runs not compared, with their reasons")
    parser.add_argument("--lane-reset-edges", type=int, default=trace_compare.LANE_RESET_EDGES, metavar="N",
                        help="rising core_clk edges after a lane reset up to which its valid may differ")
    parser.add_argument("--expect-difference", action="append", default=[], metavar="MODULE:PORT",
                        help="pass only if every run of MODULE first differs at PORT")
    return parser.parse_args()


# ---------------------------------------------------------------------------
# Run plan
# ---------------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def bench_level(files):
    """The largest level that the bench instantiates."""
    text = "\n".join(port_probe.strip_comments(pathlib.Path(name).read_text()) for name in files)
    for level in LEVEL_FOLDERS:
        if re.search(r"^\s*" + level + r"\s+(#\s*\(|\w+\s*\()", text, flags=re.M):
            return level
    raise SystemExit(f"diff_sim: no level is instantiated in {' '.join(files)}")


def plan_runs(configs):
    runs = []
    planned = set()

    def add(top, files, entries, period_ns):
        level = bench_level(files)
        for entry in entries:
            plusargs = entry.split()
            if (top, tuple(plusargs)) in planned:
                continue
            planned.add((top, tuple(plusargs)))
            runs.append(Run(f"{top}/{run_name(plusargs)}", level, top, files,
                            plusargs + [f"+period_ns={period_ns}"], "bench"))

    # the bench and the extra benches, with the period that sign-off adds
    for config_path in configs:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        design = json.loads(pathlib.Path(config["design"]).read_text())
        period_ns = design["clocks"][0]["period_ns"]
        add(design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"], period_ns)
        for bench in config.get("extra_bench", []):
            add(bench["top"], bench["files"], bench["plusargs"], period_ns)

    # Tracking latency runs at the script's own phases. Its lane reset runs
    # are left out, because release 2.2's bench has no lane resets and
    # would run them without.
    parser = track_latency.make_parser()
    phases = parser.get_default("phases")
    jitter_ps = parser.get_default("jitter_ps")
    cycles = parser.get_default("cycles")
    latency = parser.get_default("latency")
    for run in track_latency.plan_runs(phases, jitter_ps, []):
        runs.append(Run(f"track_latency_tb/{track_latency.run_name(run)}", bench_level([TRACK_BENCH]),
                        "track_latency_tb", [TRACK_BENCH], track_latency.run_plusargs(run, cycles, latency),
                        "track"))
    return runs


class SkipError(Exception):
    pass


def read_skips(path, runs):
    """Names and reasons of the skipped runs; each must name a planned run."""
    if path is None:
        return {}
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("skip", [])
    skipped = {}
    names = {run.name for run in runs}
    for entry in entries:
        name = entry.get("run")
        reason = " ".join(str(entry.get("reason", "")).split())
        if not name or not reason:
            raise SkipError(f"{path}: a skipped run needs a run name and a reason")
        if name not in names:
            raise SkipError(f"{path}: skipped run {name} matches no run of the plan")
        if name in skipped:
            raise SkipError(f"{path}: run {name} is skipped twice")
        skipped[name] = reason
    return skipped


# ---------------------------------------------------------------------------
# Sources and probes
# ---------------------------------------------------------------------------

def rtl_sources(tree, level):
    files = []
    for folder in LEVEL_FOLDERS[level]:
        names = sorted(glob.glob(str(tree / "rtl" / folder / "*.sv")))
        files += [name for name in names if name.endswith("_pkg.sv")]
        files += [name for name in names if not name.endswith("_pkg.sv")]
    return files


def write_probes(tree, folder):
    """One probe a level from the tree's own RTL; the port counts."""
    folder.mkdir(parents=True, exist_ok=True)
    counts = {}
    for level in LEVEL_FOLDERS:
        ports = port_probe.read_ports(rtl_sources(tree, level), level)
        (folder / f"{level}_port_trace.sv").write_text(port_probe.probe_text(level, ports))
        counts[level] = len(ports)
    return counts


def run_files(arguments, tree, probes, run, benches):
    sources = rtl_sources(tree, run.level)
    levels = [level for level in LEVEL_FOLDERS if set(LEVEL_FOLDERS[level]) <= set(LEVEL_FOLDERS[run.level])]
    bench = [str(benches / name) for name in run.files]
    missing = [name for name in bench if not pathlib.Path(name).is_file()]
    if missing:
        raise BenchError(f"no bench file {' '.join(missing)}")
    return (arguments.models.split() + sources + bench
            + [str(probes / f"{level}_port_trace.sv") for level in levels])


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The tracking bench's result line, in release 2.2's form and in the
# present one, which adds the count of lane resets before the failures.
TRACK_RESULT = re.compile(r"^RESULT l1_phase=\d+ l5_phase=\d+ jitter_ps=\d+ .* failures=(?P<failures>\d+)$", re.M)


def own_verdict(run, status, log):
    text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0:
        return f"exit status {status}"
    if run.kind == "track":
        match = TRACK_RESULT.search(text)
        if not match:
            return "no result line"
        return "pass" if match.group("failures") == "0" else f"{match.group('failures')} failures"
    # The partition checker's summary lines follow the bench's verdict.
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE ", "partition checker "))]
    if re.search(r"BENCH FAIL|Assertion failed|%Error", text) or not lines or lines[-1] != "BENCH PASS":
        return "bench failed"
    return "pass"


def input_hash(arguments, command, files):
    digest = hashlib.sha256()
    digest.update(arguments.tool_version.encode())
    digest.update(" ".join(command).encode())
    for name in files:
        digest.update(name.encode())
        digest.update(pathlib.Path(name).read_bytes())
    return digest.hexdigest()


def complete_traces(folder):
    traces = sorted(folder.glob("*.trace"))
    if not traces:
        return False
    for path in traces:
        with open(path, "rb") as handle:
            handle.seek(max(0, path.stat().st_size - 64))
            if not handle.read().rstrip().split(b"\n")[-1].startswith(b"end "):
                return False
    return True


def simulate(arguments, tree, probes, folder, run, reusable, benches):
    try:
        files = run_files(arguments, tree, probes, run, benches)
    except BenchError as error:
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        (folder / "sim.log").write_text(f"diff_sim: {error}\n")
        return Simulation(folder, -1, 0.0, str(error))
    command = (shlex.split(arguments.command.replace("{files}", str(folder / "files.f")).replace("{top}", run.top))
               + run.plusargs + [f"+port_trace={folder}/"])
    log = folder / "sim.log"
    stamp = folder / "inputs.sha"
    key = input_hash(arguments, command, files)
    if reusable and stamp.exists() and stamp.read_text() == key and complete_traces(folder):
        status = int((folder / "status").read_text())
        return Simulation(folder, status, 0.0, own_verdict(run, status, log), reused=True)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "files.f").write_text("\n".join(files) + "\n")
    (folder / "command").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = -1
            output.write(f"\ndiff_sim: stopped after {SIM_TIMEOUT} s\n")
    (folder / "status").write_text(f"{status}\n")
    stamp.write_text(key)
    return Simulation(folder, status, time.monotonic() - start, own_verdict(run, status, log))


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

@dataclasses.dataclass
class Outcome:
    run: Run
    passed: bool
    traces: int = 0
    steps: int = 0
    end: int = -1
    seconds: float = 0.0
    windows: int = 0
    unseen: int = 0
    differing_edge: int = -1
    note: str = ""


def expected_ports(arguments):
    expected = {}
    for entry in arguments.expect_difference:
        module, _, port = entry.partition(":")
        expected[module] = port
    return expected


def judge(arguments, run, reference, design):
    outcome = Outcome(run, False, seconds=reference.seconds + design.seconds)
    problems = []
    if reference.verdict != "pass":
        problems.append(f"reference {reference.verdict}, see {reference.folder}/sim.log")
    if design.verdict != "pass" and not arguments.expect_difference:
        problems.append(f"design {design.verdict}, see {design.folder}/sim.log")
    reference_traces = sorted(path.name for path in reference.folder.glob("*.trace"))
    design_traces = sorted(path.name for path in design.folder.glob("*.trace"))
    if not reference_traces or not design_traces:
        problems.append("no trace written")
    elif reference_traces != design_traces:
        problems.append(f"traces differ: reference {' '.join(reference_traces)}, design {' '.join(design_traces)}")
    expected = expected_ports(arguments)
    differences = []
    level_found = False
    traced = []
    for name in reference_traces if reference_traces == design_traces else []:
        result = trace_compare.compare(str(reference.folder / name), str(design.folder / name),
                                       arguments.lane_reset_edges)
        scope = result.reference.scope.rsplit(".", 1)[0] or name
        traced.append((scope, result))
        if result.reference.module == run.level and scope.count(".") == 1:
            level_found = True
            outcome.steps = result.reference.steps
            outcome.end = result.reference.end
        outcome.traces += 1
        outcome.windows += len(result.windows)
        outcome.unseen += sum(not window.seen for window in result.windows)
        for window in result.windows:
            outcome.differing_edge = max(outcome.differing_edge, window.differing)
        if result.status == "error":
            problems.append(f"{scope}: {result.text}")
        elif result.status == "different":
            differences.append((scope, result))
    if reference_traces and not level_found:
        problems.append(f"no trace of {run.level} at the bench's top")
    if expected:
        port = expected.get(run.level)
        shown = [scope for scope, result in differences
                 if result.reference.module == run.level and scope.count(".") == 1
                 and f" {port} reference " in result.text]
        if port and not shown:
            problems.append(f"no first difference at {run.level}.{port}")
        outcome.passed = not problems
    else:
        outcome.passed = not problems and not differences

    # the bench's own level first, then a count of the other traces
    differences.sort(key=lambda difference: difference[0].count("."))
    notes = problems + [f"{scope}: {result.text}" for scope, result in differences[:1]]
    if len(differences) > 1:
        notes.append(f"{len(differences) - 1} more traces differ")
    if outcome.windows:
        notes.append(f"lane valid excluded in {plural(outcome.windows, 'lane reset window')} of "
                     f"{plural(arguments.lane_reset_edges, 'edge')}, {window_summary(outcome)}")
    outcome.note = "; ".join(notes)
    details = []
    for scope, result in traced:
        details.append(f"{scope}: {result.status}, {result.reference.steps} steps, {result.text}")
        details += [f"{scope}: lane reset {trace_compare.window_text(window)}" for window in result.windows]
    (design.folder / "compare.txt").write_text("\n".join(problems + details) + "\n")
    if outcome.passed:
        for name in design_traces:
            (design.folder / name).unlink()
    return outcome


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def window_summary(outcome):
    if not outcome.windows:
        return "no lane reset alone"
    if outcome.unseen == outcome.windows:
        return "all after the first difference"
    if outcome.differing_edge < 0:
        text = "equal in every window compared"
    elif outcome.differing_edge == 0:
        text = "different before the first edge only"
    else:
        text = f"different up to edge {outcome.differing_edge}"
    if outcome.unseen:
        text += f", {outcome.unseen} after the first difference"
    return text


def process(arguments, probes, run):
    folder = pathlib.Path(run.name.replace("/", "__"))
    folder = pathlib.Path(re.sub(r"[^A-Za-z0-9_,=.+-]", "_", str(folder)))
    # The release runs with its own benches, because the checkout's may
    # check behaviour that the release lacks. Both must drive the same
    # inputs, which are compared as ports.
    reference = simulate(arguments, arguments.reference, probes["reference"],
                         arguments.work / "reference" / folder, run, True, arguments.reference)
    design = simulate(arguments, arguments.design, probes["design"],
                      arguments.work / arguments.name / folder, run, False, pathlib.Path("."))
    return judge(arguments, run, reference, design)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def write_report(arguments, runs, skipped, outcomes, counts, wall):
    broken = bool(arguments.expect_difference)
    columns = [("run", lambda o: o.run.name),
               ("level", lambda o: o.run.level),
               ("traces", lambda o: str(o.traces)),
               ("steps", lambda o: str(o.steps)),
               ("end ns", lambda o: f"{o.end / 1e6:.3f}" if o.end >= 0 else "-"),
               ("sim s", lambda o: f"{o.seconds:.1f}"),
               ("windows", lambda o: str(o.windows)),
               ("result", lambda o: "pass" if o.passed else "FAIL"),
               ("note", lambda o: o.note)]
    cells = [[value(outcome) for _, value in columns] for outcome in outcomes]
    widths = [max(len(title), *(len(row[index]) for row in cells)) for index, (title, _) in enumerate(columns)]
    widths[-1] = 0
    ports = ", ".join(f"{level} {count}" for level, count in counts["design"].items())
    lines = [
        f"Differential simulation of release 2.2 ({arguments.release[:7]}) against {arguments.design / 'rtl'}",
        "",
        f"reference  {arguments.reference / 'rtl'} and the release's benches, written from commit "
        f"{arguments.release[:7]}",
        f"design     {arguments.design / 'rtl'}",
        f"ports      {ports}",
    ]
    if broken:
        lines.append("expected   a first difference at " + ", ".join(arguments.expect_difference))
    lines.append(f"windows    lane valid up to rising core_clk edge {arguments.lane_reset_edges} "
                 "after a lane reset alone")
    lines += [f"skipped    {name}: {reason}" for name, reason in skipped.items()]
    lines += [f"wall time  {wall:.0f} s with {arguments.jobs} jobs", ""]
    lines.append("  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)).rstrip())
    lines.append("  ".join("-" * max(width, len(title)) for (title, _), width in zip(columns, widths)))
    for row in cells:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    passed = sum(outcome.passed for outcome in outcomes)
    verdict = "PASS" if runs and passed == len(runs) else "FAIL"
    total = Outcome(None, False)
    for outcome in outcomes:
        total.windows += outcome.windows
        total.unseen += outcome.unseen
        total.differing_edge = max(total.differing_edge, outcome.differing_edge)
    lines.append(f"lane valid excluded in {plural(total.windows, 'lane reset window')} in "
                 f"{plural(sum(bool(outcome.windows) for outcome in outcomes), 'run')}, {window_summary(total)}")
    if broken:
        lines.append(f"DIFF SIM BROKEN {verdict}: {passed} of {len(runs)} runs show the delayed port, "
                     f"{len(skipped)} skipped")
    else:
        lines.append(f"DIFF SIM {verdict}: {passed} of {len(runs)} runs equal, {len(skipped)} skipped")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict == "PASS"


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    runs = plan_runs(arguments.config)
    try:
        skipped = read_skips(arguments.skip_list, runs)
    except SkipError as error:
        print(f"diff_sim: {error}", file=sys.stderr)
        return 1
    runs = [run for run in runs if run.name not in skipped]
    if arguments.only:
        runs = [run for run in runs if arguments.only in run.name]
    probes = {"reference": arguments.work / "reference" / "probes",
              "design": arguments.work / arguments.name / "probes"}
    counts = {}
    try:
        counts["reference"] = write_probes(arguments.reference, probes["reference"])
        counts["design"] = write_probes(arguments.design, probes["design"])
    except port_probe.PortError as error:
        print(f"diff_sim: {error}", file=sys.stderr)
        return 1
    if counts["reference"] != counts["design"]:
        print(f"diff_sim: port counts differ, reference {counts['reference']}, design {counts['design']}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(lambda run: process(arguments, probes, run), runs))
    return 0 if write_report(arguments, runs, skipped, outcomes, counts, time.monotonic() - start) else 1


if __name__ == "__main__":
    sys.exit(main())

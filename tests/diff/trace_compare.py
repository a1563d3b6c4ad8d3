#!/usr/bin/env python3
# ===========================================================================
# trace_compare.py : first difference between two port traces
# ===========================================================================

import argparse
import filecmp
import re
import sys
from dataclasses import dataclass, field


class TraceError(Exception):
    pass


@dataclass
class Trace:
    path: str
    module: str = ""
    scope: str = ""
    ports: list = field(default_factory=list)
    steps: int = 0
    end: int = -1


@dataclass
class Window:
    """A lane reset alone, during which its lane's valid is not compared."""
    port: str
    start: int
    edges: list
    until: int
    differing: int = -1
    seen: bool = False


@dataclass
class Result:
    status: str
    text: str
    reference: Trace
    design: Trace
    windows: list = field(default_factory=list)


def read_header(handle, trace):
    while line := handle.readline():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            trace.module = words[1]
        elif words[0] == "scope":
            trace.scope = words[1]
        elif words[0] == "port":
            trace.ports.append((words[1], words[2], int(words[3])))
        else:
            return line
    raise TraceError(f"{trace.path}: no values")


def values(path, trace):
    """(time, values) at the end of every time step that changes them.

    A step whose values equal those before it is dropped, so a change and
    its return within one step count as no change. The end time is kept
    in TRACE.
    """
    with open(path) as handle:
        line = read_header(handle, trace)
        if not trace.module or not trace.ports:
            raise TraceError(f"{path}: header without module or ports")
        count = len(trace.ports)
        state = ["?"] * count
        time = None
        previous = None
        while line:
            if line[0] == "@" or line.startswith("end "):
                if time is not None:
                    current = " ".join(state)
                    if current != previous:
                        previous = current
                        yield time, current
                if line[0] == "@":
                    trace.steps += 1
                    time = int(line[1:])
                else:
                    trace.end = int(line[4:])
                    if not trace.steps:
                        raise TraceError(f"{path}: no values")
                    return
            elif line[0] == "=":
                words = line.split()[1:]
                if len(words) != count:
                    raise TraceError(f"{path}: bad state line '{line.strip()}'")
                state = words
            else:
                index, value = line.split()
                state[int(index)] = value
            line = handle.readline()
    raise TraceError(f"{path}: no end line, the run stopped early")


def summary(path, trace):
    """Header and end of a trace, read without its body."""
    with open(path) as handle:
        read_header(handle, trace)
    with open(path, "rb") as handle:
        steps = 0
        carried = b""
        while chunk := handle.read(1 << 24):
            steps += (carried + chunk).count(b"\n@")
            carried = chunk[-1:]
        handle.seek(max(0, handle.tell() - 64))
        last = handle.read().rstrip().split(b"\n")[-1].decode()
    if not last.startswith("end "):
        raise TraceError(f"{path}: no end line, the run stopped early")
    if not steps:
        raise TraceError(f"{path}: no values")
    trace.steps = steps
    trace.end = int(last[4:])


def core_cycles(path, time):
    """Rising edges of core_clk up to TIME, counted in the trace itself."""
    trace = Trace(path)
    cycles = 0
    clock = None
    for at, state in values(path, trace):
        if at > time:
            break
        names = [name for name, _, _ in trace.ports]
        if "core_clk" not in names:
            return None
        level = state.split()[names.index("core_clk")]
        if clock == "0" and level == "1":
            cycles += 1
        clock = level
    return cycles


# ---------------------------------------------------------------------------
# Lane resets alone
# ---------------------------------------------------------------------------

# A lane reset alone clears its valid at a core_clk edge through the read
# side's synchronizer, where release 2.2 cleared it at once. The lane's
# valid at the top is therefore not compared from the time step of the
# reset's fall up to the step of rising edge EDGES + 1 after it, so a
# value launched at one of the first EDGES edges may differ.
LANE_RESET_EDGES = 4
WINDOW_MODULE = "acq_top"
LANE_VALID = {"l1_rst_n": "trk_l1_valid", "l5_rst_n": "trk_l5_valid"}
CORE_CLOCK = "core_clk"
CORE_RESET = "core_rst_n"


def step_time(data, position):
    """Time of the step that holds the line at POSITION."""
    step = data.rfind(b"\n@", 0, position)
    if step < 0:
        raise TraceError("a value before the first time step")
    return int(data[step + 2:data.index(b"\n", step + 1)])


def lane_reset_windows(path, trace, edges):
    """Windows of every lane reset that falls while core_rst_n is high.

    The trace is searched for changes of the resets, and core_clk is read
    only after each fall. The time step of a fall is the one in which the
    lane reset ends low after being high, with core_rst_n high at the end
    of that step. Edges are counted in the steps after it.
    """
    if trace.module != WINDOW_MODULE:
        return []
    names = [name for name, _, _ in trace.ports]
    needed = [CORE_CLOCK, CORE_RESET, *LANE_VALID, *LANE_VALID.values()]
    missing = [name for name in needed if name not in names]
    if missing:
        raise TraceError(f"{path}: no {', '.join(missing)} in the trace, so no lane reset can be found")
    with open(path, "rb") as handle:
        data = handle.read()
    finish = data.rfind(b"\nend ")
    if finish < 0:
        raise TraceError(f"{path}: no end line, the run stopped early")
    end = int(data[finish + 5:].split()[0])

    # resets at the end of every step that changes one
    watched = {str(names.index(name)).encode(): name for name in (CORE_RESET, *LANE_VALID)}
    pattern = re.compile(rb"\n(?:(" + b"|".join(watched) + rb") (\S+)|=([^\n]*))")
    steps = []
    for match in pattern.finditer(data, 0, finish):
        time = step_time(data, match.start())
        if not steps or steps[-1][0] != time:
            steps.append((time, match.start(), {}))
        if match.group(1):
            steps[-1][2][watched[match.group(1)]] = match.group(2).decode()
        else:
            state = match.group(3).decode().split()
            if len(state) != len(names):
                raise TraceError(f"{path}: bad state line at {time}")
            for name in watched.values():
                steps[-1][2][name] = state[names.index(name)]
    falls = []
    state = {name: None for name in watched.values()}
    for time, position, update in steps:
        before = dict(state)
        state.update(update)
        for reset in LANE_VALID:
            if before[reset] == "1" and state[reset] == "0" and state[CORE_RESET] == "1":
                falls.append((time, position, reset))

    # rising core_clk edges in the steps after each fall
    change = b"\n" + str(names.index(CORE_CLOCK)).encode() + b" "
    clock = re.compile(re.escape(change) + rb"(\S+)")
    windows = []
    for time, position, reset in falls:
        next_step = data.find(b"\n@", position, finish)
        next_step = finish if next_step < 0 else next_step
        last = data.rfind(change, 0, next_step)
        level = clock.match(data, last).group(1) if last >= 0 else None
        rising = []
        for match in clock.finditer(data, next_step, finish):
            if level == b"0" and match.group(1) == b"1":
                rising.append(step_time(data, match.start()))
                if len(rising) > edges:
                    break
            level = match.group(1)
        windows.append(Window(LANE_VALID[reset], time, rising[:edges], rising[edges] if len(rising) > edges else end))
    return sorted(windows, key=lambda window: window.start)


def window_text(window):
    if not window.seen:
        last = "unknown, an earlier difference ends the comparison"
    elif window.differing < 0:
        last = "nowhere"
    elif window.differing == 0:
        last = "before the first edge only"
    else:
        last = f"up to edge {window.differing}"
    return (f"{window.port} from {format_time(window.start)} to {format_time(window.until)} "
            f"({len(window.edges)} edge{'' if len(window.edges) == 1 else 's'}), differs {last}")


def format_time(femtoseconds):
    return f"{femtoseconds / 1e6:.6f}".rstrip("0").rstrip(".") + " ns"


def describe(reference, design, time, reference_state, design_state, excluded=()):
    ports = reference.ports
    differences = []
    if reference_state is None or design_state is None:
        first = "no value yet in " + ("the reference" if reference_state is None else "the design")
        differences.append(first)
    else:
        for (name, direction, _), old, new in zip(ports, reference_state.split(), design_state.split()):
            if old != new and name not in excluded:
                differences.append(f"{direction} {name} reference {old} design {new}")
    cycle = core_cycles(reference.path, time)
    at = format_time(time) + (f" (core_clk cycle {cycle})" if cycle is not None else "")
    return f"first difference at {at}: " + ", ".join(differences)


def port_changes(reference, design):
    if reference.module != design.module:
        return f"module {reference.module} in the reference, {design.module} in the design"
    before = {name: (direction, width) for name, direction, width in reference.ports}
    after = {name: (direction, width) for name, direction, width in design.ports}
    changes = [f"design adds {after[name][0]} {name} of width {after[name][1]}" for name in after if name not in before]
    changes += [f"design lacks {before[name][0]} {name}" for name in before if name not in after]
    changes += [f"{name} is {before[name][0]} {before[name][1]} in the reference, {after[name][0]} {after[name][1]}"
                " in the design" for name in before if name in after and before[name] != after[name]]
    return "ports differ: " + (", ".join(changes) or "same ports in another order")


def compare(reference_path, design_path, edges=LANE_RESET_EDGES):
    reference = Trace(reference_path)
    design = Trace(design_path)
    windows = []
    try:
        for path, trace in ((reference_path, reference), (design_path, design)):
            with open(path) as handle:
                read_header(handle, trace)
        if reference.ports != design.ports or reference.module != design.module:
            return Result("different", port_changes(reference, design), reference, design)
        windows = lane_reset_windows(reference_path, reference, edges)
        if filecmp.cmp(reference_path, design_path, shallow=False):
            summary(reference_path, reference)
            for window in windows:
                window.seen = True
            return Result("equal", "identical", reference, design, windows)
        names = [name for name, _, _ in reference.ports]
        reference = Trace(reference_path)
        design = Trace(design_path)
        reference_values = values(reference_path, reference)
        design_values = values(design_path, design)
        reference_next = next(reference_values, None)
        design_next = next(design_values, None)
        reference_state = None
        design_state = None

        # a lane's valid is compared outside its windows only
        pending = list(windows)
        active = []
        while reference_next or design_next:
            time = min(step[0] for step in (reference_next, design_next) if step)
            if reference_next and reference_next[0] == time:
                reference_state = reference_next[1]
                reference_next = next(reference_values, None)
            if design_next and design_next[0] == time:
                design_state = design_next[1]
                design_next = next(design_values, None)
            while pending and pending[0].start <= time:
                pending[0].seen = True
                active.append(pending.pop(0))
            active = [window for window in active if time < window.until]
            excluded = set()
            differs = reference_state != design_state
            if differs and active and reference_state and design_state:
                reference_words = reference_state.split()
                design_words = design_state.split()
                for window in active:
                    index = names.index(window.port)
                    if reference_words[index] != design_words[index]:
                        edge = sum(at <= time for at in window.edges)
                        window.differing = max(window.differing, edge)
                        reference_words[index] = design_words[index]
                        excluded.add(window.port)
                differs = reference_words != design_words
            if differs:
                text = describe(reference, design, time, reference_state, design_state, excluded)
                summary(reference_path, reference)
                summary(design_path, design)
                return Result("different", text, reference, design, windows)
        if reference.end != design.end:
            return Result("different", f"the reference ends at {format_time(reference.end)}, "
                          f"the design at {format_time(design.end)}", reference, design, windows)
        return Result("equal", "equal", reference, design, windows)
    except (TraceError, OSError, ValueError, IndexError) as error:
        return Result("error", str(error), reference, design, windows)


def main():
    parser = argparse.ArgumentParser(description="compare two port traces")
    parser.add_argument("reference")
    parser.add_argument("design")
    parser.add_argument("--lane-reset-edges", type=int, default=LANE_RESET_EDGES, metavar="N",
                        help="rising core_clk edges after a lane reset up to which its valid may differ")
    arguments = parser.parse_args()
    result = compare(arguments.reference, arguments.design, arguments.lane_reset_edges)
    print(f"{result.status}: {result.reference.scope or arguments.reference}, "
          f"{result.reference.steps} steps: {result.text}")
    for window in result.windows:
        print(f"lane reset: {window_text(window)}")
    return {"equal": 0, "different": 1}.get(result.status, 2)


if __name__ == "__main__":
    sys.exit(main())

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
class Touched:
    """A transform whose scale setting changed while stages 0 to 7 ran."""
    start: int
    end: int
    until: int
    inverse: bool
    changes: int
    words: int = 0
    differing: int = 0


@dataclass
class Result:
    status: str
    text: str
    reference: Trace
    design: Trace
    touched: list = field(default_factory=list)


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
# Transforms whose scale setting changed while stages 0 to 7 ran
# ---------------------------------------------------------------------------

# Release 2.1 and the fused stage pairs read a stage's scale bit at each
# butterfly's issue but issue stage q + 1 butterflies at other times, so
# such a transform's results are not defined. Its lag_data is excluded
# from the cycle main_stages falls until main_stages next rises, and a
# word still held then stays excluded until lag_data next changes.
EXCLUDING_MODULE = "acq_subband"
EXCLUDED_PORT = "lag_data"
SCALE = "u_butterfly.scale"
INVERSE = "u_butterfly.inverse"
MAIN_STAGES = "u_butterfly.main_stages"


def touched_transforms(path, trace):
    """Touched transforms of an acq_subband trace, from its context signals.

    A transform is touched when scale changes in a time step at whose
    start and end main_stages is high. A change in the step in which
    main_stages rises or falls is seen by every butterfly of stages 0 to 7
    or by none. The count of lag_data changes in each window is kept.
    """
    if trace.module != EXCLUDING_MODULE:
        return []
    names = [name for name, _, _ in trace.ports]
    missing = [name for name in (SCALE, INVERSE, MAIN_STAGES, EXCLUDED_PORT) if name not in names]
    if missing:
        raise TraceError(f"{path}: no {', '.join(missing)} in the trace, so no transform can be checked")
    watched = {str(names.index(name)).encode(): name for name in (SCALE, INVERSE, MAIN_STAGES)}
    with open(path, "rb") as handle:
        data = handle.read()
    finish = data.rfind(b"\nend ")
    if finish < 0:
        raise TraceError(f"{path}: no end line, the run stopped early")

    # context changes grouped by time step, with the step's file position
    steps = []
    pattern = re.compile(rb"\n(?:(" + b"|".join(watched) + rb") (\S+)|=([^\n]*))")
    for match in pattern.finditer(data, 0, finish):
        position = data.rfind(b"\n@", 0, match.start())
        if position < 0:
            raise TraceError(f"{path}: a value before the first time step")
        time = int(data[position + 2:data.index(b"\n", position + 1)])
        if not steps or steps[-1][0] != time:
            steps.append((time, position, {}))
        if match.group(1):
            steps[-1][2][watched[match.group(1)]] = match.group(2).decode()
        else:
            state = match.group(3).decode().split()
            if len(state) != len(names):
                raise TraceError(f"{path}: bad state line at {time}")
            for name in watched.values():
                steps[-1][2][name] = state[names.index(name)]

    # transforms, and the windows of the touched ones
    end = int(data[finish + 5:].split()[0])
    touched = []
    state = {name: None for name in watched.values()}
    start = None
    changes = 0
    for time, _, update in steps:
        before = dict(state)
        state.update(update)
        was = before[MAIN_STAGES] == "1"
        now = state[MAIN_STAGES] == "1"
        if was and now and before[SCALE] != state[SCALE]:
            changes += 1
        if not was and now:
            for transform in touched:
                if transform.until is None:
                    transform.until = time
            start = (time, state[INVERSE] == "1")
            changes = 0
        elif was and not now and changes:
            touched.append(Touched(start[0], time, None, start[1], changes))

    # lag_data changes in each window
    lag = b"\n" + str(names.index(EXCLUDED_PORT)).encode() + b" "
    position_of = {time: position for time, position, _ in steps}
    for transform in touched:
        if transform.until is None:
            transform.until = end
        transform.words = data.count(lag, position_of[transform.end], position_of.get(transform.until, finish))
    return touched


def touched_text(transform):
    kind = "inverse" if transform.inverse else "forward"
    text = (f"{kind} transform {format_time(transform.start)} to {format_time(transform.end)}, "
            f"{transform.changes} scale changes")
    if transform.inverse:
        text += (f", lag_data excluded to {format_time(transform.until)}: {transform.words} changes, "
                 f"{transform.differing} differ")
    return text


def format_time(femtoseconds):
    return f"{femtoseconds / 1e6:.6f}".rstrip("0").rstrip(".") + " ns"


def describe(reference, design, time, reference_state, design_state, excluded=None):
    ports = reference.ports
    differences = []
    if reference_state is None or design_state is None:
        first = "no value yet in " + ("the reference" if reference_state is None else "the design")
        differences.append(first)
    else:
        for (name, direction, _), old, new in zip(ports, reference_state.split(), design_state.split()):
            if old != new and name != excluded:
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


def forward_touched(touched):
    forward = [transform for transform in touched if not transform.inverse]
    if not forward:
        return None
    return (f"{len(forward)} forward transforms whose scale setting changed while stages 0 to 7 ran, the first "
            f"{format_time(forward[0].start)} to {format_time(forward[0].end)}; their spectrum feeds the "
            "products that follow, which are not excluded")


def compare(reference_path, design_path):
    reference = Trace(reference_path)
    design = Trace(design_path)
    touched = []
    try:
        for path, trace in ((reference_path, reference), (design_path, design)):
            with open(path) as handle:
                read_header(handle, trace)
        if reference.ports != design.ports or reference.module != design.module:
            return Result("different", port_changes(reference, design), reference, design)
        touched = touched_transforms(reference_path, reference)
        forward = forward_touched(touched)
        if forward:
            summary(reference_path, reference)
            return Result("error", forward, reference, design, touched)
        if filecmp.cmp(reference_path, design_path, shallow=False):
            summary(reference_path, reference)
            return Result("equal", "identical", reference, design, touched)
        reference = Trace(reference_path)
        design = Trace(design_path)
        reference_values = values(reference_path, reference)
        design_values = values(design_path, design)
        reference_next = next(reference_values, None)
        design_next = next(design_values, None)
        reference_state = None
        design_state = None

        # lag_data of both traces is compared outside the touched windows
        # only, see touched_transforms
        lag = [name for name, _, _ in reference.ports].index(EXCLUDED_PORT) if touched else -1
        pending = list(touched)
        window = None
        held = None
        last = None
        while reference_next or design_next:
            time = min(step[0] for step in (reference_next, design_next) if step)
            if reference_next and reference_next[0] == time:
                reference_state = reference_next[1]
                reference_next = next(reference_values, None)
            if design_next and design_next[0] == time:
                design_state = design_next[1]
                design_next = next(design_values, None)
            if window and time >= window.until:
                window, held = None, last
            if pending and time >= pending[0].end:
                window, held, last = pending.pop(0), None, held
            excluded = None
            differs = reference_state != design_state
            if (window or held) and reference_state and design_state:
                reference_words = reference_state.split()
                design_words = design_state.split()
                words = (reference_words[lag], design_words[lag])
                if held and words != held:
                    held = None
                if window:
                    if words[0] != words[1] and words != last:
                        window.differing += 1
                    last = words
                if window or held:
                    excluded = EXCLUDED_PORT
                    reference_words[lag] = design_words[lag]
                    differs = reference_words != design_words
            if differs:
                text = describe(reference, design, time, reference_state, design_state, excluded)
                summary(reference_path, reference)
                summary(design_path, design)
                return Result("different", text, reference, design, touched)
        if reference.end != design.end:
            return Result("different", f"the reference ends at {format_time(reference.end)}, "
                          f"the design at {format_time(design.end)}", reference, design, touched)
        return Result("equal", "equal", reference, design, touched)
    except (TraceError, OSError, ValueError, IndexError) as error:
        return Result("error", str(error), reference, design, touched)


def main():
    parser = argparse.ArgumentParser(description="compare two port traces")
    parser.add_argument("reference")
    parser.add_argument("design")
    arguments = parser.parse_args()
    result = compare(arguments.reference, arguments.design)
    print(f"{result.status}: {result.reference.scope or arguments.reference}, "
          f"{result.reference.steps} steps: {result.text}")
    for transform in result.touched:
        print(f"touched: {touched_text(transform)}")
    return {"equal": 0, "different": 1}.get(result.status, 2)


if __name__ == "__main__":
    sys.exit(main())

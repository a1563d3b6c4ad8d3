#!/usr/bin/env python3
# ===========================================================================
# trace_compare.py : first difference between two port traces
# ===========================================================================

import argparse
import filecmp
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
class Result:
    status: str
    text: str
    reference: Trace
    design: Trace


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


def format_time(femtoseconds):
    return f"{femtoseconds / 1e6:.6f}".rstrip("0").rstrip(".") + " ns"


def describe(reference, design, time, reference_state, design_state):
    ports = reference.ports
    differences = []
    if reference_state is None or design_state is None:
        first = "no value yet in " + ("the reference" if reference_state is None else "the design")
        differences.append(first)
    else:
        for (name, direction, _), old, new in zip(ports, reference_state.split(), design_state.split()):
            if old != new:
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


def compare(reference_path, design_path):
    reference = Trace(reference_path)
    design = Trace(design_path)
    try:
        for path, trace in ((reference_path, reference), (design_path, design)):
            with open(path) as handle:
                read_header(handle, trace)
        if reference.ports != design.ports or reference.module != design.module:
            return Result("different", port_changes(reference, design), reference, design)
        if filecmp.cmp(reference_path, design_path, shallow=False):
            summary(reference_path, reference)
            return Result("equal", "identical", reference, design)
        reference = Trace(reference_path)
        design = Trace(design_path)
        reference_values = values(reference_path, reference)
        design_values = values(design_path, design)
        reference_next = next(reference_values, None)
        design_next = next(design_values, None)
        reference_state = None
        design_state = None
        while reference_next or design_next:
            time = min(step[0] for step in (reference_next, design_next) if step)
            if reference_next and reference_next[0] == time:
                reference_state = reference_next[1]
                reference_next = next(reference_values, None)
            if design_next and design_next[0] == time:
                design_state = design_next[1]
                design_next = next(design_values, None)
            if reference_state != design_state:
                text = describe(reference, design, time, reference_state, design_state)
                summary(reference_path, reference)
                summary(design_path, design)
                return Result("different", text, reference, design)
        if reference.end != design.end:
            return Result("different", f"the reference ends at {format_time(reference.end)}, "
                          f"the design at {format_time(design.end)}", reference, design)
        return Result("equal", "equal", reference, design)
    except (TraceError, OSError, ValueError, IndexError) as error:
        return Result("error", str(error), reference, design)


def main():
    parser = argparse.ArgumentParser(description="compare two port traces")
    parser.add_argument("reference")
    parser.add_argument("design")
    arguments = parser.parse_args()
    result = compare(arguments.reference, arguments.design)
    print(f"{result.status}: {result.reference.scope or arguments.reference}, "
          f"{result.reference.steps} steps: {result.text}")
    return {"equal": 0, "different": 1}.get(result.status, 2)


if __name__ == "__main__":
    sys.exit(main())

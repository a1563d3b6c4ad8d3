# ===========================================================================
# handoff_compare.py : hand-off port slacks against sign-off and model
# ===========================================================================

import argparse
import fnmatch
import sys


# hold lines: hold RAMP PORT DATA_EDGE CLOCK_PORT CLOCK_EDGE SLACK
def read_session(path):
    ends, ports, holds = {}, {}, {}
    with open(path) as session:
        for line in session:
            words = line.split()
            if words[0] == "end":
                ends[(words[1], words[2])] = (float(words[4]), words[3])
            elif words[0] == "port":
                ports[(words[1], words[2])] = float(words[3])
            elif words[0] == "hold":
                if len(words) != 7:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                holds[tuple(words[1:6])] = float(words[6])
    return ends, ports, holds


# Sign-off's table of slacks holds one row for each endpoint with the start
# of its worst path. Rows that end at a port or start at one are kept.
def read_signoff(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, at_port, slack, pin, start = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
            if at_port == "1" or "/" not in start:
                rows[(side, pin)] = (slack, start)
    return rows


def worst(differences):
    return max(differences, key=lambda entry: abs(entry[0])) if differences else (0.0, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--reference", help="port slacks of the timing the views were written from")
    parser.add_argument("--signoff-tolerance", type=float, required=True)
    parser.add_argument("--model-tolerance", type=float, required=True)
    parser.add_argument("--hold-rounding", type=float, required=True)
    parser.add_argument("--exempt", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []
    ends, ports, holds = read_session(arguments.netlist)
    _, model_ports, model_holds = read_session(arguments.model)

    # -----------------------------------------------------------------------
    # Against sign-off
    # -----------------------------------------------------------------------

    # Views written from the timing with fill are held to its port slacks,
    # and sign-off's unfilled slacks are shown beside them.
    def against(path, name, held):
        table = read_signoff(path)
        differences = []
        for key, (slack, start) in sorted(table.items()):
            if key not in ends:
                failures.append(f"{name} endpoint {key[1]} ({key[0]}) is not timed from the views")
                continue
            differences.append((ends[key][0] - slack, f"{key[1]} {key[0]}", slack, ends[key][0]))
        if not differences:
            failures.append(f"{path} holds no port-path endpoint")
        difference, where, *_ = worst(differences)
        if held:
            result = "pass" if abs(difference) <= arguments.signoff_tolerance and not failures else "FAIL"
            lines.append(f"{arguments.view}: against {name}, {len(differences)} port-path endpoints, worst difference "
                         f"{difference:+.4f} ns at {where} (tolerance {arguments.signoff_tolerance}), {result}")
            for entry in differences:
                if abs(entry[0]) > arguments.signoff_tolerance:
                    failures.append(f"{entry[1]}: {entry[3]:.4f} ns from the views, {entry[2]:.4f} ns in {name}")
        else:
            mean = sum(entry[0] for entry in differences) / max(1, len(differences))
            lines.append(f"{arguments.view}: against {name}, {len(differences)} port-path endpoints, the views "
                         f"{difference:+.4f} ns at {where} at the most, {mean:+.4f} ns on average (shown, not held)")

    if arguments.reference:
        against(arguments.reference, "the timing with fill", True)
        against(arguments.signoff, "sign-off (unfilled)", False)
    else:
        against(arguments.signoff, "sign-off", True)

    # -----------------------------------------------------------------------
    # Against the timing model
    # -----------------------------------------------------------------------

    def exempt(port):
        return any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.exempt)

    compared, skipped = [], []
    for key in sorted(set(ports) | set(model_ports)):
        if exempt(key[1]):
            if key in ports and key in model_ports:
                skipped.append((model_ports[key] - ports[key], f"{key[1]} {key[0]}"))
            continue
        if key not in model_ports:
            failures.append(f"{key[1]} ({key[0]}) has a slack in the netlist and none in the model")
            continue
        if key not in ports:
            failures.append(f"{key[1]} ({key[0]}) has a slack in the model and none in the netlist")
            continue
        compared.append((model_ports[key] - ports[key], f"{key[1]} {key[0]}", ports[key], model_ports[key]))
    difference, where, *_ = worst(compared)
    within = abs(difference) <= arguments.model_tolerance
    lines.append(f"{arguments.view}: against the model, {len(compared)} port slacks, "
                 f"worst difference {difference:+.4f} ns at {where} (tolerance {arguments.model_tolerance}), "
                 f"{'pass' if within else 'FAIL'}")
    for entry in compared:
        if abs(entry[0]) > arguments.model_tolerance:
            failures.append(f"{entry[1]}: {entry[2]:.4f} ns in the netlist, {entry[3]:.4f} ns in the model")
    if skipped:
        difference, where = worst(skipped)
        lines.append(f"{arguments.view}: {len(skipped)} port slacks under path exceptions not compared, "
                     f"model less netlist up to {difference:+.4f} ns at {where}")

    # -----------------------------------------------------------------------
    # Hold at the inputs
    # -----------------------------------------------------------------------

    # The model must never hold an input port to less than the netlist does,
    # arc by arc (data edge at the port, clock and clock edge).
    optimism = []
    for key in sorted(set(holds) | set(model_holds)):
        ramp, port, data, clock, edge = key
        arc = f"{port} hold ({data} at {clock} {edge}{'' if ramp == 'sdc' else f', ramp {ramp} ns'})"
        if exempt(port):
            continue
        if key not in model_holds:
            failures.append(f"{arc} has a slack in the netlist and none in the model")
            continue
        if key not in holds:
            failures.append(f"{arc} has a slack in the model and none in the netlist")
            continue
        optimism.append((model_holds[key] - holds[key], arc, holds[key], model_holds[key]))
    if optimism:
        difference, where, *_ = max(optimism)
        result = "pass" if difference <= arguments.hold_rounding else "FAIL"
        lines.append(f"{arguments.view}: hold at the inputs, {len(optimism)} arcs of "
                     f"{len({entry[1].split()[0] for entry in optimism})} ports, model less netlist at most "
                     f"{difference:+.4f} ns at {where}, allowed {arguments.hold_rounding:+.4f} ns, {result}")
    else:
        failures.append("no hold arc of an input port was timed in both netlist and model")
    for difference, arc, netlist, model in optimism:
        if difference > arguments.hold_rounding:
            failures.append(f"{arc}: {netlist:.4f} ns in the netlist, {model:.4f} ns in the model, "
                            f"{difference * 1000:+.1f} ps optimistic")

    worst_setup = min((slack for (side, _), slack in ports.items() if side == "max"), default=None)
    worst_hold = min((slack for (side, _), slack in ports.items() if side == "min"), default=None)
    lines.append(f"{arguments.view}: worst port slack {worst_setup:+.4f} ns setup, {worst_hold:+.4f} ns hold")

    with open(arguments.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for failure in failures:
            report.write(f"FAIL {arguments.view}: {failure}\n")
    for line in lines:
        print(line)
    for failure in failures[:20]:
        print(f"FAIL {arguments.view}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {arguments.view}: {len(failures) - 20} more in {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

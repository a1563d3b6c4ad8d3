#!/usr/bin/env python3
# ===========================================================================
# scan_flush.py : scan shift flush of a stitched netlist
# ===========================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAIN = re.compile(r"CHAIN (\d+) fill_length=(-?\d+) flush_length=(-?\d+) inverted=(\d) "
                   r"checked=(\d+) errors=(\d+)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")


def parse_arguments():
    parser = argparse.ArgumentParser(description="scan shift flush through every chain")
    parser.add_argument("--command", required=True, help="simulator command that runs the bench")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--wrapper", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--clock", help="port that carries the shift clock")
    parser.add_argument("--max-length", type=int, default=20000)
    parser.add_argument("--pattern-cycles", type=int, default=1024)
    return parser.parse_args()


def read_ports(netlist_files, level):
    """Ports of module LEVEL as name: (direction, width), in netlist order."""
    for path in netlist_files:
        text = path.read_text(errors="replace")
        match = re.search(r"\bmodule\s+" + re.escape(level) + r"\s*[(#;]", text)
        if not match:
            continue
        body = text[match.start():]
        body = body[:body.find("endmodule")]
        ports = {}
        header_end = body.find(");")
        header = body[:header_end]

        # ANSI header
        for direction, _, msb, lsb, name in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\\?([A-Za-z_][\w$]*)",
                header):
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)

        # declarations in the body
        for line in body[header_end:].splitlines():
            declared = DECLARATION.match(line)
            if not declared:
                continue
            direction, _, msb, lsb, names = declared.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        if ports:
            return ports
    sys.exit(f"scan flush: no module {level} with ports in {' '.join(map(str, netlist_files))}")


def write_wrapper(path, level, ports, clock):
    chains = ports["scan_in"][1]
    if ports.get("scan_out", (None, 0))[1] != chains:
        sys.exit("scan flush: scan_in and scan_out differ in width")
    connections = []
    for name, (direction, width) in ports.items():
        if name == clock:
            value = "shift_clock"
        elif name == "scan_en":
            value = "shift_enable"
        elif name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name == "scan_mode" or name.endswith("rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"        .{name} ({value})")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(
        f"// scan shift wrapper of {level}, written by scripts/scan_flush.py\n"
        f"`define SCAN_CHAINS {chains}\n\n"
        "module scan_dut (\n"
        "    input  logic                    shift_clock,\n"
        "    input  logic                    shift_enable,\n"
        "    input  logic [`SCAN_CHAINS-1:0] chain_in,\n"
        "    output logic [`SCAN_CHAINS-1:0] chain_out\n"
        ");\n\n"
        f"    {level} u_level (\n" + ",\n".join(connections) + "\n    );\n\n"
        "endmodule\n")
    return chains


def main():
    arguments = parse_arguments()
    ports = read_ports(arguments.netlist, arguments.level)
    for needed in ("scan_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in ports:
            sys.exit(f"scan flush: {arguments.level} has no port {needed}")

    # In mode shift the clock muxes of the top select scan_clk, and a
    # partition takes the shift clock on core_clk.
    clock = arguments.clock or ("scan_clk" if "scan_clk" in ports else "core_clk")
    chains = write_wrapper(arguments.wrapper, arguments.level, ports, clock)

    log_path = arguments.wrapper.parent / "run.log"
    command = shlex.split(arguments.command) + [
        f"+max_length={arguments.max_length}",
        f"+pattern_cycles={arguments.pattern_cycles}",
    ]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = log_path.read_text(errors="replace")

    rows = []
    problems = []
    for chain, fill, flush, inverted, checked, errors in CHAIN.findall(text):
        fill, flush, checked, errors = int(fill), int(flush), int(checked), int(errors)
        faults = []
        if fill < 0:
            faults.append(f"output still unknown after {arguments.max_length} zeros")
        elif flush <= 0:
            faults.append("no single one came out" if flush < 0 else "no flop in the chain")
        elif fill != flush:
            faults.append(f"known after {fill} zeros, but the one took {flush} cycles")
        if checked != arguments.pattern_cycles:
            faults.append(f"{checked} of {arguments.pattern_cycles} pattern bits checked")
        if errors:
            faults.append(f"{errors} wrong or unknown bits")
        rows.append((chain, str(flush), str(fill), "yes" if inverted == "1" else "no",
                     str(checked), str(errors), "FAIL" if faults else "pass"))
        problems += [f"chain {chain}: {fault}" for fault in faults]
    if len(rows) != chains:
        problems.append(f"{len(rows)} chain results for {chains} chains, see {log_path}")
    if status != 0:
        problems.append(f"simulator exit status {status}, see {log_path}")

    titles = ("chain", "length", "zeros to known", "inverted", "pattern bits", "errors", "result")
    widths = [max(len(title), *(len(row[index]) for row in rows)) if rows else len(title)
              for index, title in enumerate(titles)]
    lengths = [int(row[1]) for row in rows if int(row[1]) > 0]
    lines = [
        f"Scan shift flush of {arguments.level}",
        "",
        f"netlist {' '.join(map(str, arguments.netlist))}",
        f"shift clock on {clock} at 40 ns, scan_mode and scan_en high, {chains} chains",
        "",
        "  ".join(title.ljust(width) for title, width in zip(titles, widths)),
        "  ".join("-" * width for width in widths),
    ]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    if lengths:
        lines.append(f"shift cycles over all chains {sum(lengths)}, longest chain {max(lengths)}")
    lines += problems
    lines.append(f"SCAN FLUSH {'FAIL' if problems else 'PASS'}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

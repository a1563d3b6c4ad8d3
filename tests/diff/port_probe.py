#!/usr/bin/env python3
# ===========================================================================
# port_probe.py : port trace probe written from a module's RTL
# ===========================================================================

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(
    r"(?:(input|output|inout)\s+)?"
    r"(?:(?:var\s+)?(?:logic|wire|reg|bit)\s+)?"
    r"(?:(?:signed|unsigned)\s+)?"
    r"((?:\[[^\]]*\]\s*)*)"
    r"([A-Za-z_]\w*)")


class PortError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing(text, start):
    """Index of the parenthesis that closes the one at START."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise PortError("unbalanced parentheses")


def split_top_level(text):
    items = []
    depth = 0
    current = []
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(character)
    items.append("".join(current))
    return [item.strip() for item in items]


def read_ports(files, module):
    """Names and directions of MODULE's ports, in declaration order.

    The header must be an ANSI port list whose every entry this parser
    reads. Anything else is refused, so that no port can be skipped.
    """
    for path in files:
        text = strip_comments(pathlib.Path(path).read_text(errors="replace"))
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
        if not match:
            continue
        position = match.end()
        while text[position].isspace():
            position += 1
        if text[position] == "#":
            position = text.index("(", position)
            position = closing(text, position) + 1
            while text[position].isspace():
                position += 1
        if text[position] != "(":
            raise PortError(f"{path}: {module} has no port list")
        end = closing(text, position)
        ports = []
        direction = None
        for item in split_top_level(text[position + 1:end]):
            declaration = DECLARATION.fullmatch(item)
            if not declaration:
                raise PortError(f"{path}: cannot read the port declaration '{' '.join(item.split())}'")
            direction = declaration.group(1) or direction
            if direction is None:
                raise PortError(f"{path}: {module} has a port list without directions")
            ports.append((declaration.group(3), direction))
        if len({name for name, _ in ports}) != len(ports):
            raise PortError(f"{path}: {module} declares a port twice")
        return ports
    raise PortError(f"module {module} is in none of the files")


def probe_text(module, ports):
    """A module bound into MODULE that writes every change of every port.

    Widths come from $bits in the bind, so the simulator's own elaboration
    sets them. Each time step with a change starts with its time in
    femtoseconds, and each change gives the port's index and new value.
    The full state is written once more at the end of time 0, because a
    change at time 0 can come before the process that watches it starts.
    """
    probe = f"{module}_port_trace"
    names = [name for name, _ in ports]
    lines = [
        "`timescale 1fs / 1fs",
        "",
        f"module {probe} #(",
        ",\n".join(f"    parameter int WIDTH_{name} = 1" for name in names),
        ") (",
        ",\n".join(f"    input logic [WIDTH_{name} - 1:0] {name}" for name in names),
        ");",
        "",
        "    int     file    = 0;",
        "    longint written = -1;",
        "",
        "    function automatic bit open_step();",
        "        if (file == 0) begin",
        "            return 1'b0;",
        "        end",
        "        if ($time != written) begin",
        '            $fdisplay(file, "@%0d", $time);',
        "            written = $time;",
        "        end",
        "        return 1'b1;",
        "    endfunction",
        "",
        "    initial begin",
        "        string prefix;",
        '        if (!$value$plusargs("port_trace=%s", prefix)) begin',
        f'            $fatal(1, "{probe}: no +port_trace given");',
        "        end",
        '        file = $fopen({prefix, $sformatf("%m"), ".trace"}, "w");',
        "        if (file == 0) begin",
        f'            $fatal(1, "{probe}: cannot open the trace under %s", prefix);',
        "        end",
        f'        $fdisplay(file, "module {module}");',
        '        $fdisplay(file, "scope %m");',
    ]
    for name, direction in ports:
        lines.append(f'        $fdisplay(file, "port {name} {direction} %0d", WIDTH_{name});')
    lines += [
        "        void'(open_step());",
        f'        $fstrobe(file, "={" %h" * len(names)}", {", ".join(names)});',
        "    end",
    ]
    for index, name in enumerate(names):
        lines += [
            "",
            f"    always @({name}) begin",
            "        if (open_step()) begin",
            f'            $fdisplay(file, "{index} %h", {name});',
            "        end",
            "    end",
        ]
    lines += [
        "",
        "    final begin",
        "        if (file != 0) begin",
        '            $fdisplay(file, "end %0d", $time);',
        "            $fclose(file);",
        "        end",
        "    end",
        "",
        "endmodule",
        "",
        f"bind {module} {probe} #(",
        ",\n".join(f"    .WIDTH_{name}($bits({name}))" for name in names),
        ") u_port_trace (.*);",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write a port trace probe for a module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    try:
        ports = read_ports(arguments.files, arguments.module)
    except PortError as error:
        print(f"port_probe: {error}", file=sys.stderr)
        return 1
    arguments.output.write_text(probe_text(arguments.module, ports))
    print(f"{arguments.module}: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())

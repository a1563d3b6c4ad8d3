#!/usr/bin/env python3
# ===========================================================================
# unreset_strobe.py : one relay's L1 strobe without reset
# ===========================================================================

import argparse
import pathlib
import sys

STROBE_WITH_RESET = """\
    always_ff @(posedge clk or negedge l1_rst_n) begin
        if (!l1_rst_n) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= l1_valid_in;
        end
    end
"""

STROBE_WITHOUT_RESET = """\
    always_ff @(posedge clk) begin
        l1_valid <= l1_valid_in;
    end
"""


def replace_once(text, old, new, path):
    count = text.count(old)
    if count != 1:
        sys.exit(f"unreset_strobe: {path}: expected one match, found {count}:\n{old}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder of the design")
    parser.add_argument("--relay", required=True, help="instance in track_path, such as u_relay_east")
    parser.add_argument("--out", required=True, help="folder for the two changed files")
    options = parser.parse_args()

    rtl = pathlib.Path(options.rtl)
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # faulty copy of the relay
    relay_path = rtl / "top" / "track_relay.sv"
    relay = relay_path.read_text()
    relay = replace_once(relay, "module track_relay (", "module track_relay_unreset (", relay_path)
    relay = replace_once(relay, "// track_relay.sv :", "// track_relay_unreset.sv :", relay_path)
    relay = replace_once(relay, STROBE_WITH_RESET, STROBE_WITHOUT_RESET, relay_path)
    (out / "track_relay_unreset.sv").write_text(relay)

    # the one instance that takes it
    path_path = rtl / "top" / "track_path.sv"
    track_path = path_path.read_text()
    track_path = replace_once(track_path,
                              f"    track_relay {options.relay} (",
                              f"    track_relay_unreset {options.relay} (",
                              path_path)
    (out / "track_path.sv").write_text(track_path)


if __name__ == "__main__":
    main()

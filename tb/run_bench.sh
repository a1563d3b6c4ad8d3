#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh : build the testbench once and time every run
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${DESIGN:-designs/acq_top.json}
build=${BUILD:-build/bench}
jobs=${JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# file lists from the design description
mapfile -t sources < <(python3 -c '
import glob, json, sys
d = json.load(open(sys.argv[1]))
rtl = d["files"]
if sys.argv[2] == "1":
    rtl = sorted(glob.glob("rtl/common/*.sv")) + sorted(glob.glob("rtl/subband/*.sv")) + sorted(glob.glob("rtl/top/*.sv"))
for name in rtl + d["bench"]["files"]:
    print(name)
' "$design" "${RTL_GLOB:-0}")
mapfile -t runs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# build
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -DFUNCTIONAL -DUNIT_DELAY= -j "$jobs" --top-module "$top" \
    -CFLAGS -O1 \
    --Mdir "$build/obj" -o bench \
    "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
}
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# runs, or only those named on the command line
if [ $# -gt 0 ]; then
    runs=("$@")
fi
failed=0
total=0
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$build/${name//[^A-Za-z0-9_,=.]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $entry "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^ *$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-40s %-4s %6.2f s\n' "$name" "$verdict" "$seconds"
    grep -E '^FIGURE' "$log" || true
done
printf 'all runs %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ===========================================================================
# gate_check.sh : bench runs with the clock gate checkers bound
# ===========================================================================

# gate_check.sh RTL WORK [SUITE...]
# SUITE is top (the locked bench's runs), subband (the partition's own
# runs) or scan (shift with every gate); all three by default. RUNS limits
# each suite to its first RUNS runs.

set -euo pipefail

rtl=$1
work=$2
shift 2
suites=("$@")
if [ ${#suites[@]} -eq 0 ]; then
    suites=(top subband scan)
fi
limit=${RUNS:-0}
jobs=${JOBS:-8}
run_jobs=${RUN_JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# ---------------------------------------------------------------------------
# Sources and runs of each suite
# ---------------------------------------------------------------------------

mapfile -t common < <(ls "$rtl"/common/*.sv | grep -v '/clock_gate\.sv$')
mapfile -t subband < <(ls "$rtl"/subband/*.sv)
mapfile -t top < <(ls "$rtl"/top/*.sv)
period=$(python3 -c 'import json; print(json.load(open("designs/acq_top.json"))["clocks"][0]["period_ns"])')

checker=(tests/sim/gate_checker.sv tests/sim/gate_open.sv tests/sim/gate_binds.sv)

suite_files() {
    case $1 in
        top)     echo "${models[@]} ${common[@]} ${subband[@]} ${top[@]} ${checker[@]}" \
                      "tb/acq_tb_pkg.sv tb/lane_agent.sv tb/report_sink.sv tb/acq_tb.sv" ;;
        subband) echo "${models[@]} ${common[@]} ${subband[@]} ${checker[@]} tests/subband/subband_tb.sv" ;;
        scan)    echo "${models[@]} $rtl/common/clock_gate.sv ${common[@]} ${subband[@]} ${top[@]}" \
                      "tests/sim/gate_checker.sv tests/sim/gate_scan_tb.sv" ;;
    esac
}

suite_top() {
    case $1 in
        top)     echo acq_tb ;;
        subband) echo subband_tb ;;
        scan)    echo gate_scan_tb ;;
    esac
}

suite_runs() {
    case $1 in
        top)     python3 -c 'import json
for entry in json.load(open("designs/acq_top.json"))["bench"]["plusargs"]:
    print(entry)' ;;
        subband) python3 -c 'import tomllib
for bench in tomllib.load(open("signoff/acq_subband_lp.toml", "rb"))["extra_bench"]:
    for entry in bench["plusargs"]:
        print(entry)' ;;
        scan)    echo "+test=shift" ;;
    esac
}

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

passed=0
failed=0
late=0
for suite in "${suites[@]}"; do
    build=$work/$suite
    mkdir -p "$build"
    # shellcheck disable=SC2046
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            --timescale 1ns/1ps --x-initial unique --x-assign unique \
            -DFUNCTIONAL -DUNIT_DELAY= -j "$jobs" --top-module "$(suite_top "$suite")" \
            -CFLAGS -O1 --Mdir "$build/obj" -o bench \
            $(suite_files "$suite") > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        echo "$suite: build failed"
        failed=$((failed + 1))
        continue
    fi

    mapfile -t runs < <(suite_runs "$suite")
    if [ "$limit" -gt 0 ]; then
        runs=("${runs[@]:0:$limit}")
    fi
    # runs side by side, judged in their order once all have ended
    for entry in "${runs[@]}"; do
        name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
        log="$build/${name//[^A-Za-z0-9_,=.-]/_}.log"
        # shellcheck disable=SC2086
        ("$build/obj/bench" +verilator+seed+1 $entry "+period_ns=$period" > "$log" 2>&1 || true) &
        while [ "$(jobs -rp | wc -l)" -ge "$run_jobs" ]; do
            wait -n || true
        done
    done
    wait

    for entry in "${runs[@]}"; do
        name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
        log="$build/${name//[^A-Za-z0-9_,=.-]/_}.log"
        last=$(grep -v -E '^- |^FIGURE |^GATE ' "$log" | grep -v '^ *$' | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|GATE LATE|GATE SCAN .*:' "$log"; then
            verdict=pass
            passed=$((passed + 1))
        else
            verdict=FAIL
            failed=$((failed + 1))
        fi
        if grep -q 'GATE LATE' "$log"; then
            late=$((late + 1))
        fi
        printf '%-8s %-56s %s\n' "$suite" "$name" "$verdict"
        grep -m 3 -E 'GATE LATE|GATE SCAN .*:' "$log" | sed 's/^/    /' || true
    done
done

# closed share of each checked gate over all runs, copies taken together
grep -h '^GATE .* closed ' "$work"/*/*.log 2>/dev/null \
    | sed -E 's/\[[0-9]+\]/[*]/g; s/u_subband[0-9]/u_subband*/; s/^GATE [a-z_]*_tb\.(dut\.)?//' \
    | awk '{closed[$1] += $3; total[$1] += $5} END {for (gate in closed) printf "%-46s closed %5.1f%% of %d edges\n", gate, 100 * closed[gate] / total[gate], total[gate]}' \
    | sort > "$work/closed.txt" || true
cat "$work/closed.txt"

echo "late enables seen in $late runs"
echo "gate-check: $passed passed, $failed failed"
echo "$late" > "$work/late_runs"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Quick runs of the top testbench

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="build/bench/verilator"
threads="${BENCH_THREADS:-3}"
period_ns="7.518"
all_tests=(workload march backpressure registers protocol resets reset_min table_depth bank_rows
           march@2 backpressure@2 reset_min@2)
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=("${all_tests[@]}")
fi

# Check the tools and models
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            tb/cells/sg13g2_slgcp_1.v; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing $file"
        exit 1
    fi
done
command -v verilator > /dev/null || { echo "run_bench: verilator not found"; exit 1; }

# Build
sources=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    tb/cells/sg13g2_slgcp_1.v
    rtl/common/*.sv
    rtl/site/*.sv
    rtl/top/*.sv
    tb/stx_site_model.sv
    tb/stx_formatter_model.sv
    tb/stx_merger_model.sv
    tb/alanya_stx_tb.sv
)
mkdir -p "$build"
echo "run_bench: building with Verilator, $threads threads"
start=$(date +%s.%N)
# Compile without optimization. The testbench becomes one C++ file of about 28 MB, which the compiler
# takes over 30 minutes to optimize, against under 2 minutes unoptimized for runs 8 times slower.
if ! TMPDIR=/tmp verilator --binary --timing -j "$threads" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
        -MAKEFLAGS OPT_GLOBAL=-O0 +define+FUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module alanya_stx_tb -Mdir "$build" -o alanya_stx_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "run_bench: build failed, see $build/build.log"
    exit 1
fi
echo "run_bench: built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each test from the project root
failed=0
total=0
for test in "${tests[@]}"; do
    # A name such as march@2 runs march with +seed=2
    plusargs=("+test=${test%@*}")
    if [ "${test#*@}" != "$test" ]; then
        plusargs+=("+seed=${test#*@}")
    fi
    log="$build/$test.log"
    start=$(date +%s.%N)
    status=0
    timeout 120 "$build/alanya_stx_tb" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    # Verilator appends its own report lines, which begin with a dash
    last="$(grep -v '^- ' "$log" | tail -n 1)"
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        verdict="pass"
    else
        verdict="FAIL"
        failed=$((failed + 1))
    fi
    printf 'run_bench: %-13s %s in %5.1f s' "$test" "$verdict" "$seconds"
    grep -h "^FIGURE" "$log" | tr '\n' ' ' | sed 's/^/  /' || true
    echo
    if [ "$verdict" = "FAIL" ]; then
        if ! grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'; then
            tail -n 3 "$log" | sed 's/^/    /'
        fi
    fi
done
printf 'run_bench: %d runs, %d failed, %.1f s in all\n' "${#tests[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]

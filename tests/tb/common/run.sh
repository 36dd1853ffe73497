#!/usr/bin/env bash
# ============================================================================
# run.sh : crossing cell testbenches on Icarus and Verilator
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/common}
mkdir -p "$build"
status=0

# bench name, then its sources
run_bench() {
    local bench=$1
    shift
    iverilog -g2012 -s "${bench}_tb" -o "$build/${bench}_tb.vvp" "$@"
    vvp -n "$build/${bench}_tb.vvp" | tee "$build/${bench}_tb.icarus.out"
    grep -q "^PASS $bench" "$build/${bench}_tb.icarus.out" || status=1

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "${bench}_tb" \
        -Mdir "$build/${bench}_tb.obj" "$@" > "$build/${bench}_tb.verilator.log"
    "$build/${bench}_tb.obj/V${bench}_tb" | tee "$build/${bench}_tb.verilator.out"
    grep -q "^PASS $bench" "$build/${bench}_tb.verilator.out" || status=1
}

run_bench async_fifo tests/tb/common/async_fifo_tb.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv
run_bench cdc_pulse tests/tb/common/cdc_pulse_tb.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv
exit $status

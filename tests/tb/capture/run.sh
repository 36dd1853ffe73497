#!/usr/bin/env bash
# ============================================================================
# run.sh : capture, primitive and reset testbenches, both simulators
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-build/capture}
mkdir -p "$build"
sources="rtl/capture/capture_pkg.sv rtl/capture/capture.sv rtl/top/clock_reset.sv $(cat rtl/sim/sources.f)
    rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv"

# Each run is a bench and its parameters; the capture runs once more
# behind the edge clock bridge
runs="capture_tb: capture_tb:BRIDGE=1 primitives_tb: clock_reset_tb:"

# Verilator
for run in $runs; do
    bench=${run%%:*}
    parameter=${run#*:}
    name=$bench${parameter:+_bridge}
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module $bench ${parameter:+-G$parameter} -Mdir "$build/$name.obj" \
        $sources tests/tb/capture/$bench.sv > "$build/$name.verilator.log"
    "$build/$name.obj/V$bench" | tee "$build/$name.verilator.out"
    grep -q "^$bench: PASS" "$build/$name.verilator.out"
done

# Icarus
for run in $runs; do
    bench=${run%%:*}
    parameter=${run#*:}
    name=$bench${parameter:+_bridge}
    iverilog -g2012 -s $bench ${parameter:+-P$bench.$parameter} -o "$build/$name.vvp" \
        $sources tests/tb/capture/$bench.sv
    vvp -n "$build/$name.vvp" | tee "$build/$name.icarus.out"
    grep -q "^$bench: PASS" "$build/$name.icarus.out"
done

echo "capture testbenches: PASS"

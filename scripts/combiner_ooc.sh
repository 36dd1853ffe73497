#!/usr/bin/env bash
# =============================================================================
# combiner_ooc.sh : out-of-context synthesis and timing of the combiner
# =============================================================================
# Usage: scripts/combiner_ooc.sh [BUILD] [SEED ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/ooc}
shift || true
seeds=${*:-1 2}
mkdir -p "$build"

# Synthesis, the default build and release 1.0's 64-QAM demapper
for variant in default qam64; do
    qam=1
    [ "$variant" = qam64 ] && qam=0
    yosys -q -l "$build/yosys_$variant.log" -p "
        read_slang --best-effort-hierarchy -D SYNTHESIS -G QAM256=$qam \
            rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/async_fifo.sv \
            rtl/combiner/combiner_skid.sv rtl/combiner/combiner_align.sv \
            rtl/combiner/combiner_scale.sv rtl/combiner/combiner_cordic.sv rtl/combiner/combiner_delay.sv \
            rtl/combiner/combiner_demap.sv rtl/combiner/combiner_output.sv \
            rtl/combiner/combiner.sv --top combiner
        hierarchy -top combiner
        script scripts/keep_units.ys
        synth_ecp5 -nowidelut -top combiner
        delete t:\$scopeinfo
        write_json $build/synth_$variant.json
        tee -q -o $build/stat_$variant.txt stat"
    python3 scripts/carry_ends.py "$build/synth_$variant.json" "$build/combiner_$variant.json"
    python3 scripts/utilisation.py "$build/combiner_$variant.json" --top combiner --depth 1 \
        > "$build/utilisation_$variant.txt"
done
cat "$build/utilisation_default.txt"
tail -1 "$build/utilisation_qam64.txt"

# Clocks a third above their own rates
cmb_mhz=${CMB_MHZ:-112}
cat > "$build/clocks.py" <<CLOCKS
ctx.addClock("clk_cmb", $cmb_mhz)
ctx.addClock("clk_dp", 128)
CLOCKS

# Place and route, one seed a core
pids=()
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --json "$build/combiner_default.json" --pre-pack "$build/clocks.py" --seed "$seed" \
        --report "$build/report_seed$seed.json" --log "$build/nextpnr_seed$seed.log" \
        > /dev/null 2>&1 &
    pids+=($!)
done

# A failed seed fails the run, timing included
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for seed in $seeds; do
    echo "seed $seed:"
    grep "Max frequency for clock" "$build/nextpnr_seed$seed.log" | tail -2 || status=1
done
exit $status

#!/bin/sh
# =============================================================================
# ooc.sh : out-of-context synthesis and timing of one branch
# =============================================================================

set -e
cd "$(dirname "$0")/../.."

out=build/ooc/${1:-branch}
seed=${2:-1}
top=${3:-branch}
mkdir -p "$out"

sources="rtl/frontend/frontend.sv rtl/frontend/agc.sv
         rtl/timing/guard_correlator.sv rtl/timing/guard_angle.sv rtl/timing/timing.sv
         rtl/fft/fft_pkg.sv rtl/fft/fft_adder.sv rtl/fft/fft_butterfly.sv
         rtl/fft/fft_rotator.sv rtl/fft/fft_twiddle.sv rtl/fft/fft1024.sv
         rtl/estimator/estimator_ram.sv rtl/estimator/estimator.sv
         rtl/common/reset_pipe.sv rtl/branch/branch.sv"
files=$(echo $sources)

yosys -q -l "$out/yosys.log" -p "
    read_slang --best-effort-hierarchy -D SYNTHESIS -I rtl/frontend -I rtl/fft $files
    hierarchy -top $top
    script scripts/keep_units.ys
    synth_ecp5 -nowidelut -cmp2softlogic -top $top
    delete t:\$scopeinfo
    write_json $out/synth.json
    tee -q -o $out/stat.txt stat"
python3 scripts/carry_ends.py "$out/synth.json" "$out/$top.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq 128 --seed "$seed" \
    --report "$out/report.json" --log "$out/nextpnr.log"

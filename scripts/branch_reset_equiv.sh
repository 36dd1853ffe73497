#!/usr/bin/env bash
# =============================================================================
# branch_reset_equiv.sh : branch with its reset copies against an earlier one
# =============================================================================
# Usage: scripts/branch_reset_equiv.sh BASE [BUILD]
# BASE is a commit whose branch took a reset already piped at the top level.
set -euo pipefail
cd "$(dirname "$0")/.."

base=$1
build=${2:-build/branch_reset_equiv}
mkdir -p "$build"

# Earlier branch behind the top level's two-stage copy
git show "$base:rtl/branch/branch.sv" | python3 -c '
import sys
text = sys.stdin.read()
port = "    input  logic        rst_branch,\n"
depth = "    localparam int DEPTH = 4;\n"
assert port in text and depth in text
text = text.replace(port, "    input  logic        rst_request,\n", 1)
text = text.replace(depth, depth + "\n    logic rst_branch;\n\n    reset_pipe branch_pipe "
                    "(.clk(clk_dp), .rst_in(rst_request), .rst_out(rst_branch));\n", 1)
sys.stdout.write(text)
' > "$build/branch_piped.sv"

scripts/equiv.sh "$build/branch_piped.sv" branch rtl/branch/branch.sv "$build" \
    rtl/common/reset_pipe.sv rtl/frontend/frontend.sv rtl/frontend/agc.sv \
    rtl/timing/guard_correlator.sv rtl/timing/guard_angle.sv rtl/timing/timing.sv \
    rtl/fft/fft_pkg.sv rtl/fft/fft_adder.sv rtl/fft/fft_butterfly.sv rtl/fft/fft_rotator.sv \
    rtl/fft/fft_twiddle.sv rtl/fft/fft1024.sv rtl/estimator/estimator_ram.sv \
    rtl/estimator/estimator.sv -- -I rtl/frontend -I rtl/fft

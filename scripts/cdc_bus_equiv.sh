#!/usr/bin/env bash
# =============================================================================
# cdc_bus_equiv.sh : cdc_bus against an earlier commit, formally
# =============================================================================
# Usage: scripts/cdc_bus_equiv.sh BASE [BUILD]
set -euo pipefail
cd "$(dirname "$0")/.."

base=$1
build=${2:-build/cdc_bus_equiv}
mkdir -p "$build"

# Earlier cell under another name
git show "$base:rtl/common/cdc_bus.sv" | sed 's/^module cdc_bus /module cdc_bus_base /' > "$build/cdc_bus_base.sv"
grep -q "^module cdc_bus_base " "$build/cdc_bus_base.sv"

# Both reset modes, sequential induction on matched registers
for keep in 0 1; do
    yosys -q -l "$build/equiv_keep$keep.log" -p "
        read_slang -D SYNTHESIS rtl/common/cdc_sync.sv rtl/common/cdc_bus.sv $build/cdc_bus_base.sv \
            --top cdc_bus_base --top cdc_bus -G WIDTH=4 -G KEEP_LAST=$keep
        proc
        setattr -mod -unset top
        flatten -noscopeinfo
        proc
        memory
        opt_clean
        equiv_make cdc_bus_base cdc_bus equiv
        hierarchy -top equiv
        equiv_simple -seq 5
        equiv_induct -seq 5
        equiv_status -assert
    "
    echo "cdc_bus_equiv: KEEP_LAST=$keep equivalent to $base"
done

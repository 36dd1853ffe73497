#!/usr/bin/env bash
# =============================================================================
# cdc_bus_equiv.sh : cdc_bus against an earlier commit, formally
# =============================================================================
# Usage: scripts/cdc_bus_equiv.sh BASE [BUILD]
set -euo pipefail
cd "$(dirname "$0")/.."

base=$1
build=${2:-build/cdc_bus_equiv}

# Both reset modes
for keep in 0 1; do
    scripts/equiv.sh "$base" cdc_bus rtl/common/cdc_bus.sv "$build/keep$keep" rtl/common/cdc_sync.sv \
        -- -G WIDTH=4 -G KEEP_LAST=$keep
done

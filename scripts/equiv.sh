#!/usr/bin/env bash
# =============================================================================
# equiv.sh : one module against an earlier commit, formally
# =============================================================================
# Usage: scripts/equiv.sh BASE MODULE FILE BUILD [SOURCE ...] [-- SLANG OPTION ...]
# FILE holds MODULE, and the SOURCE files hold the modules below it. BASE is
# a commit, whose FILE is taken, or a file that holds the earlier module.
set -euo pipefail
cd "$(dirname "$0")/.."

base=$1 module=$2 file=$3 build=$4
shift 4
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do sources+=("$1"); shift; done
[ $# -gt 0 ] && shift
mkdir -p "$build"

# Earlier module under another name
{ if [ -f "$base" ]; then cat "$base"; else git show "$base:$file"; fi; } | sed "s/^module $module\b/module ${module}_base/" > "$build/${module}_base.sv"
grep -q "^module ${module}_base\b" "$build/${module}_base.sv"

# Sequential induction on matched registers
yosys -q -l "$build/equiv.log" -p "
    read_slang -D SYNTHESIS ${sources[*]} $file $build/${module}_base.sv \
        --top ${module}_base --top $module $*
    proc
    setattr -mod -unset top
    flatten -noscopeinfo
    proc
    memory
    opt_clean
    equiv_make ${module}_base $module equiv
    hierarchy -top equiv
    equiv_simple -seq 5
    equiv_induct -seq 5
    equiv_status -assert
"
grep "Of those cells" "$build/equiv.log" | tail -1
echo "equiv: $module of $file equivalent to $base"

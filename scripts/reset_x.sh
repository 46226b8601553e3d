#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
patch_file=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "reset_x: FAIL ${level:-no level}: $*"
    exit 1
}

case $level in
    rce_slice) top=0 ;;
    alterf_rce) top=1 ;;
    *) fail "usage: scripts/reset_x.sh rce_slice|alterf_rce [RTL_PATCH]" ;;
esac

build=build/gatesim/reset_x_$level${patch_file:+_patched}
rm -rf "$build"
mkdir -p "$build"

# SOURCES
# A patch, when given, is applied to a copy of the RTL, and the copy is simulated instead.
files=$(jq -r '.files[]' "designs/$level.json") || fail "cannot read designs/$level.json"
[ -n "$files" ] || fail "no RTL files in designs/$level.json"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "missing patch $patch_file"
    cp -r rtl "$build/rtl"
    patch -s -d "$build" -p1 <"$patch_file" || fail "patch $patch_file does not apply"
    files=$(sed "s#^rtl/#$build/rtl/#" <<<"$files")
fi
for file in $files; do
    [ -f "$file" ] || fail "missing RTL file $file"
done

# The clock gate wrapper instantiates the kit cell, so the kit's sequential models come in
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "missing $cell_models"
memory_models=$(ls tb/models/*.v 2>/dev/null)
[ -n "$memory_models" ] || fail "no memory models in tb/models"

# BUILD
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb -P "reset_x_tb.TOP=$top" \
    $memory_models "$cell_models" $files tb/reset_x_tb.sv >"$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/reset_x.vvp" ]; then
    grep -E 'error|assert' "$build/build.log" | sort -u | head -n 20
    fail "Icarus cannot build the RTL (status $status, log $build/build.log)"
fi

# RUN
timeout 600 vvp -n "$build/reset_x.vvp" >"$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep 'unknown in' "$build/run.log"
verdict=$(grep -E '^reset_x_tb: (PASS|FAIL)' "$build/run.log" | tail -n 1)
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status (log $build/run.log)"
fi
case $verdict in
    "reset_x_tb: PASS "*) echo "reset_x: PASS $level: ${verdict#reset_x_tb: PASS }, $seconds s" ;;
    "reset_x_tb: FAIL "*) fail "${verdict#reset_x_tb: FAIL }, $seconds s (log $build/run.log)" ;;
    *) fail "no verdict in $build/run.log" ;;
esac

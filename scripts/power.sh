#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
    echo "usage: scripts/power.sh TOP_NETLIST SLICE_NETLIST [TOP_SPEF SLICE_SPEF]"
    echo "power: FAIL (arguments)"
    exit 1
fi
top_netlist=$1
slice_netlist=$2
top_spef=${3:-}
slice_spef=${4:-}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${POWER_BUILD:-build/power}
out=${POWER_OUT:-$build}
threads=${NUM_CORES:-4}
[ "$threads" -gt 4 ] && threads=4

fail() {
    echo "power: FAIL ($1)"
    exit 1
}

for file in "$top_netlist" "$slice_netlist" $top_spef $slice_spef; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$build" "$out"

# CELL MODELS
# The kit has behavioural Verilog for RVT only, so the LVT and SLVT cells get renamed copies. Its
# sequential cells are replaced by tb/gate/asap7_sequential_cells.v. Every copy traces its ports
# alone, which keeps the models' internal wires out of the activity file.
models=$build/cells
rm -rf "$models"
mkdir -p "$models"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
    for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v tb/gate/asap7_sequential_cells.v; do
        copy=$models/${vt}_$(basename "$file")
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's#^\(\s*\(input\|output\)\b.*;\)\s*$#/*verilator tracing_on*/\1 /*verilator tracing_off*/#' \
            "$file" >"$copy"
        echo "/*verilator tracing_on*/" >>"$copy"
    done
done

# SIMULATOR
# Zero-delay simulation of the netlists. It is rebuilt only when a source or the netlist changes.
sources=(tb/rce_bench_pkg.sv tb/alterf_rce_tb.sv tb/gate/rce_sram_activity.sv tb/gate/rce_power_tb.sv
         tb/models/*.v "$models"/*.v "$slice_netlist" "$top_netlist")
simulator=$build/sim/rce_power_tb
fingerprint=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$simulator" ] || [ "$(cat "$build/sim/fingerprint" 2>/dev/null)" != "$fingerprint" ]; then
    echo "power: building the gate-level bench"
    rm -rf "$build/sim"
    verilator --binary --timing --trace-vcd --trace-underscore --top-module rce_power_tb \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
        --build-jobs "$threads" --verilate-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir "$build/sim" -o rce_power_tb "${sources[@]}" >"$build/build.log" 2>&1 \
        || { grep -m 20 "%Error" "$build/build.log"; fail "the gate-level bench did not build (log $build/build.log)"; }
    echo "$fingerprint" >"$build/sim/fingerprint"
fi

# BENCH RUNS
# Each run goes twice with the same seed: whole, for the bench's verdict and its window, then up to
# the end of the window with the activity dump.
declare -A window_names=([workload]=full_load [idle]=idle [partial]=partial)
# The partial run enables slices 0 and 1 alone (SLICE_ENABLE = 3)
declare -A active_slices=([workload]="0 1 2 3 4 5 6 7" [idle]="" [partial]="0 1")
runs=(workload idle partial)
# Every register starts with QN high (Q low). The bench judges the ports from the first edge, before
# the reset has acted, which fails from the opposite start.
seed="+verilator+seed+7 +verilator+rand+reset+1"

simulate() {
    local run=$1
    local name=${window_names[$run]}
    local from to
    local verdict=0
    timeout 1200 "$simulator" +test="$run" $seed >"$out/$run.bench.log" 2>&1
    if [ "$(grep -v '^- ' "$out/$run.bench.log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "power: FAIL ($run: the bench did not pass on the netlists, log $out/$run.bench.log)"
        verdict=1
    fi
    from=$(awk -v figure="${name}_start_ns" '$1 == "FIGURE" && $2 == figure {print $3}' "$out/$run.bench.log")
    to=$(awk -v figure="${name}_end_ns" '$1 == "FIGURE" && $2 == figure {print $3}' "$out/$run.bench.log")
    if [ -z "$from" ] || [ -z "$to" ]; then
        echo "power: FAIL ($run: no FIGURE ${name}_start_ns and ${name}_end_ns in $out/$run.bench.log)"
        return 1
    fi
    rm -f "$out/$run.vcd" "$out/$run.dump.vcd"
    timeout 1200 "$simulator" +test="$run" $seed +power_from_ns="$from" +power_to_ns="$to" \
        +power_vcd="$out/$run.dump.vcd" >"$out/$run.window.log" 2>&1
    if ! grep -q "^POWER window" "$out/$run.window.log"; then
        echo "power: FAIL ($run: the window run did not reach $to ns, log $out/$run.window.log)"
        return 1
    fi

    # The dump holds the whole bench whatever the scope given to $dumpvars, and OpenSTA stops at
    # the bench's real variables, so their value changes are dropped.
    awk '!/^r/' "$out/$run.dump.vcd" >"$out/$run.vcd" && rm "$out/$run.dump.vcd"
    echo "$from to $to" >"$out/$run.window"
    return $verdict
}

# ACTIVITY_idle (and so on) gives a run another activity file
estimate() {
    local run=$1
    local override=ACTIVITY_$run
    local activity=${!override:-$out/$run.vcd}
    RUN=$run FLOW_HOME=$FLOW_HOME TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist \
        TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef VCD=$activity \
        WINDOW="$(cat "$out/$run.window")" WINDOW_LOG=$out/$run.window.log \
        ACTIVE_SLICES="${active_slices[$run]}" MINIMUM_COVERAGE=95 RESULT=$out/$run.result \
        timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/power.tcl >"$out/$run.power.log" 2>&1
}

# A run that fails its bench still gets its figures, but the verdict stays FAIL
pids=()
for run in "${runs[@]}"; do
    rm -f "$out/$run.window"
    simulate "$run" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for run in "${runs[@]}"; do
    [ -s "$out/$run.window" ] || fail "$run: no activity window"
done

# POWER
pids=()
for run in "${runs[@]}"; do
    rm -f "$out/$run.result"
    estimate "$run" &
    pids+=($!)
done
for index in "${!runs[@]}"; do
    run=${runs[$index]}
    wait "${pids[$index]}"
    sed -n '/^run /,$p' "$out/$run.power.log"
    grep -q "^power: FAIL" "$out/$run.power.log" && status=1
    [ -s "$out/$run.result" ] || { echo "power: FAIL ($run: no power figures, log $out/$run.power.log)"; status=1; }
done
for run in "${runs[@]}"; do
    [ -s "$out/$run.result" ] || exit 1
done

# AGAINST FULL LOAD
# Full load is the workload's window with every SRAM enabled in every cycle, so its SRAMs count
# at their full figures. The idle limit is taken against standard cells alone on both sides,
# which is the stricter reading. The ratio against the window's own SRAM enables is printed too.
figure() {
    awk -v key="$2" '$1 == key {print $2}' "$out/$1.result"
}
awk -v full_cells="$(figure workload cells)" -v full_window="$(figure workload total)" \
    -v full_srams="$(figure workload srams_every_cycle)" \
    -v idle_cells="$(figure idle cells)" -v idle_total="$(figure idle total)" \
    -v partial_cells="$(figure partial cells)" -v partial_total="$(figure partial total)" \
    -v idle_asserted="$(figure idle idle_asserted)" -v partial_asserted="$(figure partial idle_asserted)" '
function verdict(pass) { return pass ? "PASS" : "FAIL" }
BEGIN {
    if (full_srams == "" || full_srams <= 0) {
        print "power: FAIL (no full-load SRAM figure in the workload result)"
        exit 1
    }
    full_total = full_cells + full_srams
    printf "\n%-22s %14s %8s %14s %8s\n", "", "cells mW", "of full", "with SRAMs mW", "of full"
    printf "%-22s %14.3f %8s %14.3f %8s\n", "full load", full_cells, "", full_total, ""
    printf "%-22s %14.3f %7.1f%% %14.3f %7.1f%%\n", "idle", idle_cells, 100 * idle_cells / full_cells, idle_total, 100 * idle_total / full_total
    printf "%-22s %14.3f %7.1f%% %14.3f %7.1f%%\n\n", "two slices (partial)", partial_cells, 100 * partial_cells / full_cells, partial_total, 100 * partial_total / full_total
    printf "two slices against the workload window with its own SRAM enables (%.3f mW): %.1f%%\n\n", full_window, 100 * partial_total / full_window
    idle_ratio = 100 * idle_cells / full_cells
    partial_ratio = 100 * partial_total / full_total
    failed = idle_ratio > 15 || idle_asserted > 0 || partial_asserted > 0 || partial_ratio > 35
    printf "power: %s idle standard-cell power %.1f%% of full load (limit 15%%)\n", verdict(idle_ratio <= 15), idle_ratio
    printf "power: %s SRAM enables asserted in idle slices: %d in the idle run, %d in the partial run\n", verdict(idle_asserted + partial_asserted == 0), idle_asserted, partial_asserted
    printf "power: %s two slices active %.1f%% of full load with SRAMs (limit 35%%)\n", verdict(partial_ratio <= 35), partial_ratio
    exit failed
}' || status=1
exit $status

#!/usr/bin/env bash
# ====================================================================
# tracker_sizes.sh    The sign-off bench at the other two tracker sizes
# ====================================================================
#
# Usage: tb/tracker_sizes.sh [--bad] MODELS BUILD
#
# The sign-off bench runs the engine at its default TRACKER_ENTRIES of
# 128 and may not override a parameter. This check builds the same bench,
# hfe_tb with TRACKER_ENTRIES = 64 and then 256, against a copy of the
# RTL whose top sets that size as its default, and passes when every run
# of design.json passes at both sizes. MODELS is the cell model file of a
# sign-off bench build, which make bench leaves in
# build/signoff/bench/bench/models.sv. With --bad, copies with a block
# index that misses one coordinate bit are built instead, one at each
# size, and the run passes only if some run of each fails.

set -euo pipefail

CHECK_NAME="TRACKER SIZES"
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/bench_build.sh"
bench_start "bash tb/tracker_sizes.sh [--bad] MODELS BUILD" "$@"
cd "$root"
bench_lists

# The top's default, which each copy replaces
default_line="parameter int TRACKER_ENTRIES = 128"

# sized_rtl NAME SIZE: RTL copy in BUILD/NAME/src with the top's default
# tracker size set to SIZE
sized_rtl() {
    local name=$1 size=$2
    copy_rtl "$build/$name/src"
    replace_once "$build/$name/src/rtl/hfe.sv" "$default_line" "parameter int TRACKER_ENTRIES = $size"
}

# build_and_run NAME SIZE: the bench at SIZE entries, one log per run in
# BUILD/NAME
build_and_run() {
    local name=$1 size=$2
    local files=()
    for file in "${rtl[@]}"; do
        files+=("$build/$name/src/$file")
    done
    bench_params=(-GTRACKER_ENTRIES="$size")
    bench_build "$build/$name" hfe_tb "$models" "${files[@]}" "${bench[@]}"
    bench_runs "$build/$name"
}

# verdict NAME SIZE RUN: PASS, or FAIL with the reason
verdict() {
    local name=$1 size=$2 run=$3
    local log
    log=$(run_log "$build/$name" "$run")
    if [[ ! -f "$log" || ! -f "$log.rc" ]]; then
        echo "FAIL no log"
    elif ! grep -q "^bench: $size tracker entries$" "$log"; then
        echo "FAIL the bench did not run at $size tracker entries"
    elif grep -q "BENCH FAIL" "$log"; then
        echo "FAIL $(grep -m1 "BENCH FAIL" "$log")"
    elif [[ "$(cat "$log.rc")" != 0 ]]; then
        echo "FAIL exit status $(cat "$log.rc")"
    elif ! grep -q "^BENCH PASS$" "$log"; then
        echo "FAIL no BENCH PASS"
    else
        echo "PASS"
    fi
}

# --------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------

if [[ $bad -eq 0 ]]; then
    status=0
    for size in 64 256; do
        name=size_$size
        sized_rtl "$name" "$size"
        build_and_run "$name" "$size"
        for run in "${runs[@]}"; do
            result=$(verdict "$name" "$size" "$run")
            if [[ "$result" == PASS ]]; then
                echo "PASS  $size entries, $run"
            else
                echo "FAIL  $size entries, $run: ${result#FAIL }"
                status=1
            fi
        done
    done
    if [[ $status -eq 0 ]]; then
        echo "TRACKER SIZES PASS: ${#runs[@]} runs at 64 and at 256 entries"
    else
        echo "TRACKER SIZES FAIL"
    fi
    exit $status
fi

# --------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------

# mutant NAME SIZE OLD NEW: RTL copy at SIZE entries with one line of
# rtl/hfe_accum_map.sv changed, which some run must fail
mutant() {
    local name=$1 size=$2 old=$3 new=$4
    sized_rtl "$name" "$size"
    replace_once "$build/$name/src/rtl/hfe_accum_map.sv" "$old" "$new"
    build_and_run "$name" "$size"
    local caught=()
    for run in "${runs[@]}"; do
        result=$(verdict "$name" "$size" "$run")
        if [[ "$result" == "FAIL the bench did not run"* || "$result" == "FAIL no log" ]]; then
            echo "FAIL  $name: $run did not run at $size entries"
            status=1
            return
        fi
        if [[ "$result" != PASS ]]; then
            caught+=("$run")
        fi
    done
    if [[ ${#caught[@]} -eq 0 ]]; then
        echo "FAIL  $name: every run passes"
        status=1
    else
        echo "PASS  $name: ${#caught[@]} of ${#runs[@]} runs fail (${caught[*]})"
        grep -h -m1 "BENCH FAIL" "$build/$name"/*.log | head -1 | sed 's/^/      /'
    fi
}

status=0
mutant x0_at_256 256 \
    "assign block = {x[4:1], y[3:1], zw[1]};" \
    "assign block = {x[4:0], y[3:1], zw[1]};"
mutant y1_at_64 64 \
    "assign block = {x[4:2], y[3:2], zw[1]};" \
    "assign block = {x[4:2], y[2:1], zw[1]};"
if [[ $status -eq 0 ]]; then
    echo "TRACKER SIZES PASS: every mutant is caught"
else
    echo "TRACKER SIZES FAIL"
fi
exit $status

#!/usr/bin/env bash
# ====================================================================
# gate_check.sh    Root clock gate bench on the RTL or mutants
# ====================================================================
#
# Usage: tb/gate_check.sh [--bad] MODELS BUILD
#
# Builds hfe_gate_tb on the RTL and passes when every run of design.json
# passes and each of the five gates was judged closed somewhere. MODELS
# is the cell model file of a sign-off bench build, which make bench
# leaves in build/signoff/bench/bench/models.sv. With --bad, three RTL
# copies are built instead: the ingress gate open whenever the core is
# out of reset, the tracker busy in SOLVE and UNFOLD, and the unfold gate
# deaf to the core reset. The run passes only if each fails its check.

set -euo pipefail

CHECK_NAME="GATE CHECK"
root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tb/bench_build.sh"
bench_start "bash tb/gate_check.sh [--bad] MODELS BUILD" "$@"
cd "$root"
bench_lists

# build_and_run NAME RTL_DIR: one log per run in BUILD/NAME
build_and_run() {
    local name=$1 source=$2
    local files=()
    for file in "${rtl[@]}"; do
        files+=("$source/$file")
    done
    bench_build "$build/$name" hfe_gate_tb "$models" "${files[@]}" "${bench[@]}" tb/hfe_gate_tb.sv
    bench_runs "$build/$name"
}

# --------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------

if [[ $bad -eq 0 ]]; then
    build_and_run rtl "$root"
    status=0
    for run in "${runs[@]}"; do
        log=$(run_log "$build/rtl" "$run")
        if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log" || ! grep -q "^GATE closed" "$log"; then
            echo "FAIL  $run: $(grep -m1 -E 'BENCH FAIL|Error|GATE' "$log" || echo 'no verdict')"
            status=1
        else
            echo "PASS  $run: $(grep '^GATE closed' "$log" | sed 's/^GATE closed edges checked: //')"
        fi
    done
    # Every gate must have been judged closed somewhere
    totals=$(cat "$build"/rtl/*.log | awk -F'[ ,;]+' '/^GATE closed/ {
        for (i = 1; i < NF; i++) if ($i ~ /^(ingress|accum|grid|tracker|unfold)$/) sum[$i] += $(i + 1)
    } END { for (u in sum) printf "%s %d\n", u, sum[u] }' | sort)
    for unit in accum grid ingress tracker unfold; do
        count=$(awk -v u="$unit" '$1 == u {print $2}' <<< "$totals")
        if [[ -z "$count" || "$count" -eq 0 ]]; then
            echo "FAIL  no closed edge of the $unit gate was checked"
            status=1
        fi
    done
    if [[ $status -eq 0 ]]; then
        echo "GATE CHECK PASS: ${#runs[@]} runs on the RTL"
    else
        echo "GATE CHECK FAIL"
    fi
    exit $status
fi

# --------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------

# mutant NAME MESSAGE FILE OLD NEW: RTL copy with one line changed,
# which some run must fail with MESSAGE
mutant() {
    local name=$1 message=$2 file=$3 old=$4 new=$5
    local copy=$build/$name/src
    copy_rtl "$copy"
    replace_once "$copy/$file" "$old" "$new"
    build_and_run "$name" "$copy"
    local caught=()
    for run in "${runs[@]}"; do
        log=$(run_log "$build/$name" "$run")
        if grep -qF "$message" "$log"; then
            caught+=("$run")
        fi
    done
    if [[ ${#caught[@]} -eq 0 ]]; then
        echo "FAIL  $name: no run failed with '$message'"
        status=1
    else
        echo "PASS  $name: ${#caught[@]} of ${#runs[@]} runs fail (${caught[*]})"
        grep -h -m1 -F "$message" "$build/$name"/*.log | head -1 | sed 's/^/      /'
    fi
}

status=0
mutant ingress_enable "ingress gate passed an edge" rtl/hfe_clocks.sv \
    "assign gate_ingress = en_ingress_q | ~rst_core_n;" \
    "assign gate_ingress = en_ingress_q | rst_core_n;"
mutant tracker_busy "tracker gate passed an edge" rtl/hfe_tracker.sv \
    "assign busy = done_valid | fold_done | (phase != phase_q);" \
    "assign busy = done_valid | fold_done | (phase != {1'b0, phase_q[0]});"
mutant unfold_reset "unfold gate held an edge during the core reset" rtl/hfe_clocks.sv \
    "assign gate_unfold  = en_unfold_q  | ~rst_core_n;" \
    "assign gate_unfold  = en_unfold_q;"
if [[ $status -eq 0 ]]; then
    echo "GATE CHECK PASS: every mutant is caught"
else
    echo "GATE CHECK FAIL"
fi
exit $status

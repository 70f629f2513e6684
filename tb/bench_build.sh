# ====================================================================
# bench_build.sh    Steps shared by the benches built outside sign-off
# ====================================================================
#
# Sourced by tb/gate_check.sh and tb/tracker_sizes.sh, which then work
# from the project's root. The caller sets CHECK_NAME, the words that
# start its failure lines, and may set bench_params to Verilator -G
# options.

bench_params=()

# bench_start USAGE ARG...: parses [--bad] MODELS BUILD into bad, models
# and build, checks the model file and empties BUILD
bench_start() {
    local usage=$1
    shift
    bad=0
    if [[ "${1:-}" == "--bad" ]]; then
        bad=1
        shift
    fi
    if [[ $# -ne 2 ]]; then
        echo "usage: $usage" >&2
        exit 2
    fi
    models=$(realpath -m "$1")
    build=$(realpath -m "$2")
    if [[ ! -f "$models" ]]; then
        echo "$CHECK_NAME FAIL: no cell models at $models" >&2
        exit 1
    fi
    rm -rf "$build"
    mkdir -p "$build"
}

# bench_lists: rtl, bench, runs and period from design.json
bench_lists() {
    local tool
    for tool in python3 verilator timeout xargs; do
        if ! command -v "$tool" > /dev/null; then
            echo "$CHECK_NAME FAIL: $tool is not on PATH" >&2
            exit 1
        fi
    done
    mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
    mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
    mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
    period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
    if [[ ${#rtl[@]} -eq 0 || ${#bench[@]} -eq 0 || ${#runs[@]} -eq 0 || -z "$period" ]]; then
        echo "$CHECK_NAME FAIL: design.json lists no RTL, bench, runs or clock" >&2
        exit 1
    fi
}

# replace_once FILE OLD NEW: fails unless OLD is in FILE exactly once
replace_once() {
    local file=$1 old=$2 new=$3
    if [[ $(grep -cF -- "$old" "$file") -ne 1 ]]; then
        echo "$CHECK_NAME FAIL: '$old' is not found exactly once in $file" >&2
        exit 1
    fi
    OLD="$old" NEW="$new" python3 -c "
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, 'w').write(text.replace(os.environ['OLD'], os.environ['NEW']))" "$file"
}

# copy_rtl COPY: the RTL files of design.json copied under COPY
copy_rtl() {
    local copy=$1 source
    mkdir -p "$copy/rtl"
    for source in "${rtl[@]}"; do
        cp "$source" "$copy/$source"
    done
}

# bench_build FOLDER TOP FILE...: Verilator build of TOP from the files
# into FOLDER/obj/bench, with bench_params; log in FOLDER/build.log
bench_build() {
    local folder=$1 top=$2
    shift 2
    mkdir -p "$folder"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --x-initial unique --x-assign unique -j 4 \
            --Mdir "$folder/obj" --top-module "$top" "${bench_params[@]}" -o bench \
            "$@" > "$folder/build.log" 2>&1; then
        echo "$CHECK_NAME FAIL: $(basename "$folder") does not build, see $folder/build.log" >&2
        exit 1
    fi
}

# run_log FOLDER RUN: the log of one run
run_log() {
    echo "$1/$(echo "$2" | tr -c 'a-z0-9_=\n' _).log"
}

# bench_runs FOLDER: every run of design.json, four at a time, each with
# its log and, beside it, its exit status in LOG.rc
bench_runs() {
    local folder=$1
    printf '%s\n' "${runs[@]}" | xargs -P 4 -I{} bash -c \
        'log="$1/$(echo "$2" | tr -c "a-z0-9_=\n" _).log"; rc=0; timeout 300 "$1/obj/bench" +verilator+seed+1 $2 +period_ns=$3 > "$log" 2>&1 || rc=$?; echo $rc > "$log.rc"' \
        _ "$folder" {} "$period"
}

#!/usr/bin/env bash
# ====================================================================
# regs_race.sh    Core reset race check of the register file
# ====================================================================
#
# Usage: tb/regs_race.sh [--bad] BUILD
#
# Synthesizes rtl/hfe_regs.sv with a core reset input of its own for
# each register that reads rst_core_pclk_n, and sweeps the reset fall
# and the lag of each copy around the end of a SEQ read. The run passes
# when no read ends normally with wrong data. With --bad the load enables
# of prdata_q and the request fields are given back the raw net in a
# copy of the file, and the run passes only if that copy fails with a
# wrong normal end.

set -euo pipefail

bad=0
if [[ "${1:-}" == "--bad" ]]; then
    bad=1
    shift
fi
if [[ $# -ne 1 ]]; then
    echo "usage: bash tb/regs_race.sh [--bad] BUILD" >&2
    exit 2
fi
build=$(realpath -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

for tool in yosys iverilog vvp python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "RACE CHECK FAIL: $tool is not on PATH" >&2
        exit 1
    fi
done
for file in rtl/hfe_regs.sv rtl/hfe_sync.sv scripts/race_cones.py tb/regs_race_tb.sv; do
    if [[ ! -f "$file" ]]; then
        echo "RACE CHECK FAIL: no $file" >&2
        exit 1
    fi
done
rm -rf "$build"
mkdir -p "$build"
export TMPDIR=/tmp

# --------------------------------------------------------------------
# Spoiled copy
# --------------------------------------------------------------------

# spoil OLD NEW: one line of the copy changed, which must be found once
spoil() {
    local old=$1 new=$2
    if [[ $(grep -cF -- "$old" "$regs") -ne 1 ]]; then
        echo "RACE CHECK FAIL: '$old' is not found exactly once in rtl/hfe_regs.sv" >&2
        exit 1
    fi
    OLD="$old" NEW="$new" python3 -c "
import os, sys
path = sys.argv[1]
text = open(path).read()
open(path, 'w').write(text.replace(os.environ['OLD'], os.environ['NEW']))" "$regs"
}

regs=rtl/hfe_regs.sv
if [[ $bad -eq 1 ]]; then
    regs=$build/hfe_regs.sv
    cp rtl/hfe_regs.sv "$regs"
    spoil "assign start       = apb_psel & ~req_q & ~pready_q & ~ack_sync & ~core_reset_q;" \
          "assign start       = apb_psel & ~req_q & ~pready_q & ~ack_sync & ~core_reset_q & rst_core_pclk_n;"
    spoil "assign finish_data = apb_psel & apb_penable & ~pready_q & acked & ~core_reset_q & ~write_q;" \
          "assign finish_data = finish & ~core_reset_q & ~write_q;"
fi

# --------------------------------------------------------------------
# Netlist and bench
# --------------------------------------------------------------------

if ! python3 scripts/race_cones.py --selftest --regs "$regs" --sync rtl/hfe_sync.sv --out "$build" \
        > "$build/cones.log" 2>&1; then
    echo "RACE CHECK FAIL: no netlist, see $build/cones.log" >&2
    tail -n 3 "$build/cones.log" >&2
    exit 1
fi
cat "$build/cones.log"
echo

if ! iverilog -g2012 -I "$build" -o "$build/regs_race.vvp" \
        "$build/hfe_regs_race.v" tb/regs_race_tb.sv > "$build/iverilog.log" 2>&1; then
    echo "RACE CHECK FAIL: the bench does not build, see $build/iverilog.log" >&2
    exit 1
fi

started=$SECONDS
status=0
timeout 120 vvp -n "$build/regs_race.vvp" > "$build/vvp.log" 2>&1 || status=$?
if [[ $status -eq 124 ]]; then
    echo "RACE CHECK FAIL: vvp timed out after 120 s, see $build/vvp.log" >&2
    exit 1
elif [[ $status -ne 0 ]]; then
    echo "RACE CHECK FAIL: vvp exited with $status, see $build/vvp.log" >&2
    exit 1
fi
cat "$build/vvp.log"
echo "vvp $((SECONDS - started)) s"

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

unparsed=$(grep -cvE '^(RACE |\| )' "$build/vvp.log" || true)
verdict=$(tail -n 1 "$build/vvp.log")
if [[ $unparsed -ne 0 ]] || ! grep -q '^RACE cases ' "$build/vvp.log" \
        || [[ "$verdict" != "RACE PASS" && "$verdict" != "RACE FAIL" ]]; then
    echo "RACE CHECK FAIL: the bench gave no verdict or $unparsed unparsed lines, see $build/vvp.log"
    exit 1
fi
wrong=$(grep -c '^RACE FAIL wrong normal end' "$build/vvp.log" || true)
other=$(grep '^RACE FAIL ' "$build/vvp.log" | grep -vc '^RACE FAIL wrong normal end' || true)

if [[ $bad -eq 0 ]]; then
    if [[ "$verdict" == "RACE PASS" ]]; then
        echo "RACE CHECK PASS: no SEQ read ended normally with wrong data"
        exit 0
    fi
    echo "RACE CHECK FAIL: $wrong wrong normal ends, $other other failures"
    exit 1
fi

if [[ "$verdict" == "RACE FAIL" && $wrong -gt 0 && $other -eq 0 ]]; then
    echo "RACE CHECK PASS: the spoiled copy fails with $wrong wrong normal ends"
    exit 0
fi
echo "RACE CHECK FAIL: the spoiled copy gave '$verdict' with $wrong wrong normal ends and $other other failures"
exit 1

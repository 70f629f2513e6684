#!/usr/bin/env bash
# ====================================================================
# run_solver_equiv.sh    Prove the solver's port select equivalent
# ====================================================================
#
# Usage: formal/run_solver_equiv.sh [--bad] [scratch folder, default build/solver_equiv]
#
# hfe_solver.sv of revision 58816c0, before the next state of ready_q,
# owed_q and skid_valid_q was selected by the late ports in kit cells,
# is compared with the present one, whose capture clock gate is written
# as the load enable of the registers behind it. The kit cells are read from the
# kit's Liberty with their functions. Yosys pairs the signals of equal
# name, and equiv_simple and equiv_induct -seq 2 must prove every pair,
# registers and outputs included, from any common state. With --bad the
# present module ignores a response popped while no request is offered
# (the value of ready_q without the pop is selected when sol_rsp_ready is
# high), and the run passes only if the proof then fails.

set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
out=$(realpath -m "${1:-build/solver_equiv}")
root=$(cd "$(dirname "$0")/.." && pwd)
reference=58816c08958395b1864735c6521cf6e89a47cd34
export TMPDIR=${TMPDIR:-/tmp}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for tool in yosys git python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_solver_equiv: missing tool $tool" >&2
    exit 1
  fi
done
for lib in asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz; do
  if [ ! -s "$libs/$lib" ]; then
    echo "run_solver_equiv: missing $libs/$lib" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------------
# Both modules, renamed
# --------------------------------------------------------------------

git -C "$root" show "$reference:rtl/hfe_solver.sv" > "$out/hfe_solver_ref.sv"

old=".A2 (next_ready_idle[1]),"
if [ "$bad" -eq 1 ]; then
  new=".A2 (next_ready_idle[0]),"
else
  new="$old"
fi

OLD="$old" NEW="$new" python3 - "$out" "$root/rtl/hfe_solver.sv" <<'PYEOF'
import os
import sys

out, present = sys.argv[1], sys.argv[2]
# The capture gate becomes the load enable that it stands for, so that
# the proof also shows that closing it loses no load.
gate = """  hfe_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_open),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );
"""
ungate = [
    ("  input  logic         scan_en,\n", ""),
    ("  logic clk_capture;\n", ""),
    (gate, ""),
    ("always_ff @(posedge clk_capture) begin\n    if (head_fill) begin",
     "always_ff @(posedge clk) begin\n    if (capture_open & head_fill) begin"),
    ("always_ff @(posedge clk_capture) begin\n    if (skid_fill) begin",
     "always_ff @(posedge clk) begin\n    if (capture_open & skid_fill) begin"),
]
edits = {
    "hfe_solver_ref.sv": (f"{out}/hfe_solver_ref.sv", "hfe_solver_old", []),
    "hfe_solver_new.sv": (present, "hfe_solver_new", ungate + [(os.environ["OLD"], os.environ["NEW"])]),
}
for name, (source, module, changes) in edits.items():
    text = open(source).read()
    for old, new in [("module hfe_solver (", f"module {module} (")] + changes:
        if text.count(old) != 1:
            sys.exit(f"run_solver_equiv: '{old}' is not found exactly once in {source}")
        text = text.replace(old, new)
    open(f"{out}/{name}", "w").write(text)
PYEOF

# --------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------

cat > "$out/solver_equiv.ys" <<YSEOF
read_liberty $libs/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz
read_liberty $libs/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
read_slang hfe_solver_ref.sv --top hfe_solver_old
read_slang hfe_solver_new.sv --top hfe_solver_new
setattr -mod -unset top
proc
memory_map
flatten
opt_clean
equiv_make hfe_solver_old hfe_solver_new solver_equiv
hierarchy -top solver_equiv
select -assert-count 1 w:ready_q_gold
select -assert-count 1 w:owed_q_gold
select -assert-count 1 w:skid_valid_q_gold
select -assert-count 1 w:sol_req_ready_gold
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YSEOF

rc=0
(cd "$out" && timeout 600 yosys -m slang -l solver_equiv.log -q solver_equiv.ys > /dev/null 2>&1) || rc=$?
if [ "$rc" -eq 124 ]; then
  echo "run_solver_equiv: TIME-OUT after 600 s" >&2
  exit 1
fi
if [ "$rc" -ne 0 ]; then
  echo "run_solver_equiv: yosys failed with status $rc, see $out/solver_equiv.log" >&2
  exit 1
fi
summary=$(grep -E 'Found [0-9]+ \$equiv cells' "$out/solver_equiv.log" | tail -1 || true)
result=$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$out/solver_equiv.log" | tail -1 || true)
if [ -z "$summary" ] || [ -z "$result" ]; then
  echo "run_solver_equiv: no equiv_status result in $out/solver_equiv.log" >&2
  exit 1
fi
total=$(echo "$summary" | sed -E 's/.*Found ([0-9]+) .*/\1/')
proven=$(echo "$result" | sed -E 's/.*cells ([0-9]+) are proven.*/\1/')
unproven=$(echo "$result" | sed -E 's/.* and ([0-9]+) are unproven.*/\1/')
echo "  \$equiv cells $total, proven $proven, unproven $unproven"

if [ "$bad" -eq 0 ] && [ "$total" -gt 0 ] && [ "$unproven" -eq 0 ] && [ "$proven" -eq "$total" ]; then
  echo "solver_equiv: PASS, every pair of the old and new hfe_solver proved"
elif [ "$bad" -eq 1 ] && [ "$unproven" -gt 0 ]; then
  echo "solver_equiv --bad: FAIL as expected, $unproven pairs unproven"
  grep -E 'Unproven \$equiv' "$out/solver_equiv.log" | head -5 || true
else
  echo "solver_equiv: unexpected result (bad=$bad), see $out/solver_equiv.log" >&2
  exit 1
fi

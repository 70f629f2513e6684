#!/usr/bin/env bash
# ====================================================================
# run_bank_given.sh    Prove the reversed bank write count equivalent
# ====================================================================
#
# Usage: formal/run_bank_given.sh [--bad] [scratch folder, default build/bank_given]
#
# The mutant swaps the two arms of the given_q update in
# hfe_accum_bank.sv, so that a fold write counts down and a retirement
# up. Its count is then the negation, modulo 16, of the count of the
# RTL, and 'given' tests only for zero. A PDR proof shows that every
# output of the bank stays equal under any inputs from a start of zeros,
# which is also how the sign-off proves a mutant equivalent. With --bad
# the retirement arm counts up as well, and the run passes only if the
# proof then fails with a trace.

set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
out=$(realpath -m "${1:-build/bank_given}")
root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=${TMPDIR:-/tmp}

for tool in sby yosys yosys-abc python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_bank_given: missing tool $tool" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------------
# Mutant copy
# --------------------------------------------------------------------

old="given_q <= retire ? given_q - 4'd1 : given_q + 4'd1;"
if [ "$bad" -eq 1 ]; then
  new="given_q <= retire ? given_q + 4'd1 : given_q + 4'd1;"
else
  new="given_q <= !retire ? given_q - 4'd1 : given_q + 4'd1;"
fi

OLD="$old" NEW="$new" python3 - "$root/rtl/hfe_accum_bank.sv" "$out/hfe_accum_bank_mutant.sv" <<'EOF'
import os
import sys

text = open(sys.argv[1]).read()
for old, new in ((os.environ["OLD"], os.environ["NEW"]),
                 ("module hfe_accum_bank (", "module hfe_accum_bank_mutant (")):
    if text.count(old) != 1:
        sys.exit(f"run_bank_given: '{old}' is not found exactly once in rtl/hfe_accum_bank.sv")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF
cp "$root/rtl/hfe_accum_bank.sv" "$out/"

# --------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------

cat > "$out/bank_given.sby" <<'EOF'
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -formal hfe_accum_bank.sv
read_verilog -sv -formal hfe_accum_bank_mutant.sv
proc
memory_map
opt_clean
miter -equiv -flatten -make_assert hfe_accum_bank hfe_accum_bank_mutant bank_miter
hierarchy -top bank_miter
setundef -zero -init

[files]
hfe_accum_bank.sv
hfe_accum_bank_mutant.sv
EOF

rc=0
(cd "$out" && timeout 600 sby -f bank_given.sby > sby.log 2>&1) || rc=$?
if [ "$rc" -eq 124 ]; then
  echo "run_bank_given: TIME-OUT after 600 s" >&2
  exit 1
fi
status=$(grep -Eo 'DONE \((PASS|FAIL|UNKNOWN|ERROR)' "$out/sby.log" | tail -1 | sed 's/DONE (//' || true)
if [ -z "$status" ]; then
  echo "run_bank_given: no result in $out/sby.log" >&2
  exit 1
fi
grep -E 'summary: (Elapsed|engine_0)' "$out/sby.log" | sed 's/^.*summary: /  /' || true

if [ "$bad" -eq 0 ] && [ "$status" = "PASS" ]; then
  echo "bank_given: PASS, every output of the bank equal under the reversed count"
elif [ "$bad" -eq 1 ] && [ "$status" = "FAIL" ]; then
  echo "bank_given --bad: FAIL as expected, trace in $out/bank_given/engine_0"
else
  echo "bank_given: unexpected result $status${bad:+ (bad=$bad)}, see $out/sby.log" >&2
  exit 1
fi

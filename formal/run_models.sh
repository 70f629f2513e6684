#!/usr/bin/env bash
# ====================================================================
# run_models.sh    Generate, compile and check the Murphi ordering models
# ====================================================================
#
# Usage: formal/run_models.sh [--bad] [scratch folder, default build/model]
#
# With --bad, the distance-3 forwarding source is removed from a copy of
# hfe_pipeline.m, and the run passes only if the model then fails.

set -euo pipefail

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
out=${1:-build/model}
here=$(cd "$(dirname "$0")" && pwd)

for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: missing tool $tool" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Build one model into $out and run it, leaving its log in $out/NAME.log
check() {
  local name=$1
  local src=$2
  local rc=0

  # called under ||, where set -e does not act, so each step is checked
  rumur --pack-state off --deadlock-detection stuck --threads 4 \
    --output "$out/$name.c" "$src" || return 3
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 3
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "$name: TIME-OUT after 300 s" >&2
    return 2
  fi
  return "$rc"
}

summary() {
  local name=$1
  local states verdict
  states=$(grep -A2 '^State Space Explored' "$out/$name.log" | grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' | sed 's/^[[:space:]]*//' || true)
  verdict=$(grep -A2 '^Status:' "$out/$name.log" | grep -E 'No error found|error\(s\) found' | sed 's/^[[:space:]]*//' || true)
  if [ -z "$states" ] || [ -z "$verdict" ]; then
    echo "$name: no result in $out/$name.log" >&2
    return 1
  fi
  echo "$name: $states, $verdict"
  grep -E '^[[:space:]]*cover ' "$out/$name.log" | sed 's/^[[:space:]]*/  /' || true
}

# --------------------------------------------------------------------
# Planted bug
# --------------------------------------------------------------------

if [ "$bad" -eq 1 ]; then
  pattern='    if st\[READ\]\.d3\[h\] then'
  if [ "$(grep -c "^$pattern\$" "$here/hfe_pipeline.m")" -ne 2 ]; then
    echo "run_models: distance-3 source not found in hfe_pipeline.m" >&2
    exit 1
  fi
  sed "s/^$pattern\$/    if false \& st[READ].d3[h] then/" \
    "$here/hfe_pipeline.m" > "$out/hfe_pipeline_bad.m"
  rc=0
  check hfe_pipeline_bad "$out/hfe_pipeline_bad.m" || rc=$?
  if [ "$rc" -ge 2 ]; then
    exit 1
  fi
  summary hfe_pipeline_bad
  if [ "$rc" -eq 0 ]; then
    echo "hfe_pipeline_bad: the planted bug was not found" >&2
    exit 1
  fi
  grep -m1 -E 'Assertion failed|out-of-range|undefined' "$out/hfe_pipeline_bad.log" | sed 's/^[[:space:]]*/  /' || true
  echo "hfe_pipeline_bad: planted bug found as expected (trace in $out/hfe_pipeline_bad.log)"
  exit 0
fi

# --------------------------------------------------------------------
# Models
# --------------------------------------------------------------------

status=0
for name in hfe_messages hfe_pipeline; do
  rc=0
  check "$name" "$here/$name.m" || rc=$?
  summary "$name" || status=1
  if [ "$rc" -ne 0 ]; then
    echo "$name: FAIL (verifier exit $rc)" >&2
    status=1
  fi
done
exit "$status"

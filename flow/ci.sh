#!/bin/bash
# ------------------------------------------------------------------------------
# ci.sh: checks run on every landing
# ------------------------------------------------------------------------------
# Each step runs to the end whatever the others do; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -6 "$OUT/$name.log"
}

# A sign-off verdict other than PASS, PARTIAL or OPEN fails the step.
signoff_step() {
  local log="$1"
  shift
  signoff run "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.full" && [ $status -eq 0 ]
}

# Model and documents
step model_tests python3 -m pytest -q model/test_model.py
step documents bash -c 'mkdir -p build/doc && for f in doc/*.rst; do python3 -m docutils --halt=2 "$f" build/doc/$(basename "$f" .rst).html || exit 1; done'

# Function: lock, design, bench, mutants and coverage at each level. The
# top's configuration names the slice's synthesized netlist as its model, so
# the top's step follows the slice's synthesis.
step signoff_slice_function signoff_step "$OUT/signoff_slice_function" \
  signoff/twc_slice.toml --only lock,design,bench,mutants,coverage --out "$OUT/signoff_slice"

# Flow of the main partition through placement
step slice_flow make slice-place THREADS="$THREADS"
step signoff_top_function signoff_step "$OUT/signoff_top_function" \
  signoff/ohrid_twc.toml --only lock,design,bench,mutants,coverage --out "$OUT/signoff_top"
step slice_flow_check make slice-flowcheck THREADS="$THREADS"
step slice_floorplan_check make slice-check THREADS="$THREADS"
step slice_early signoff_step "$OUT/slice_early" \
  signoff/twc_slice.toml --early build/twc_slice/5_place.odb

# Top level: constraints on its synthesized netlist
step top_synth make top-synth THREADS="$THREADS"
step top_early signoff_step "$OUT/top_early" \
  signoff/ohrid_twc.toml --early build/ohrid_twc/1_synth.v

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

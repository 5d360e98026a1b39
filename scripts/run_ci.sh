#!/usr/bin/env bash
# each step runs to its end; the summary line counts the steps
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes with SIGNOFF PARTIAL, OPEN or PASS on its last line
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$JOBS" --out "$out" || return 1
}

step model_tests python3 -m pytest -q model/test_model.py
step pair_test_unit make --no-print-directory unit-pair-test
step walker_unit python3 tests/unit/walker/run.py --contexts 16 --seeds 1 --threads 4
step walker_function signoff_step build/ci/signoff_walker signoff/walker.toml --only lock,design,bench,mutants,coverage
step engine_function signoff_step build/ci/signoff_engine signoff/engine.toml --only lock,design,bench,mutants,coverage
step xprop make --no-print-directory check-xprop
step walker_flow make --no-print-directory ci-walker
step walker_floorplan_check make --no-print-directory walker-check
step engine_synthesis make --no-print-directory synth-engine
step engine_early signoff_step build/ci/early_engine signoff/engine.toml --early build/synth/engine/dtt_engine.v

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

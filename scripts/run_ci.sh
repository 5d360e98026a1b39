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

record() {
  local name=$1
  local pid=$2
  local start=$3
  if wait "$pid"; then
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
step engine_unit tests/unit/engine/run.sh all
# the function checks of both levels run side by side, half the cores each
half=$((JOBS / 2))
start=$SECONDS
signoff run signoff/walker.toml --only lock,design,bench,mutants,coverage -j "$half" \
    --out build/ci/signoff_walker > "$LOGS/walker_function.log" 2>&1 &
walker_pid=$!
signoff run signoff/engine.toml --only lock,design,bench,mutants,coverage -j "$half" \
    --out build/ci/signoff_engine > "$LOGS/engine_function.log" 2>&1 &
engine_pid=$!
record walker_function "$walker_pid" "$start"
record engine_function "$engine_pid" "$start"
step xprop make --no-print-directory check-xprop
step walker_flow make --no-print-directory ci-walker
step walker_floorplan_check make --no-print-directory walker-check
step engine_synthesis make --no-print-directory synth-engine
step engine_early signoff_step build/ci/early_engine signoff/engine.toml --early build/synth/engine/dtt_engine.v

# the 1000 MHz grade: same RTL, so its bench runs at the new period; its walker is placed and proved,
# and its engine synthesized on the walker's views and held to its limits early
step walker_1000_bench signoff_step build/ci/signoff_walker_1000 signoff/walker_1000.toml --only lock,design,bench
step walker_1000_flow make --no-print-directory ci-walker GRADE=1000
step walker_1000_floorplan_check make --no-print-directory walker-check GRADE=1000
step engine_1000_synthesis make --no-print-directory synth-engine GRADE=1000
step engine_1000_early signoff_step build/ci/early_engine_1000 signoff/engine_1000.toml --early build/synth/engine_1000/dtt_engine.v

# the empty-leaf revision: the patched bench on the patched sources, judged as the revised walker's
step leaf_sources make --no-print-directory leaf-sources
step walker_leaf_bench signoff_step build/ci/signoff_walker_leaf signoff/walker_leaf.toml --only lock,design,bench

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

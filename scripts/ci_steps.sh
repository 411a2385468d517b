#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s); last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# signoff prints SIGNOFF PARTIAL for a passing --only or --early run
signoff_step() {
  local out
  out=$("$@" 2>&1)
  local status=$?
  echo "$out"
  [ $status -eq 0 ] && echo "$out" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# MODEL
step model python3 -m pytest -q model/tests

# FUNCTION AT EVERY LEVEL
step signoff_search signoff_step signoff run signoff/pcl_search.toml --only lock,design,bench
step signoff_encoder signoff_step signoff run signoff/pcl_encoder.toml --only lock,design,bench
step signoff_top signoff_step signoff run signoff/pcl.toml --only lock,design,bench,coverage,mutants

# FOUR-STATE RESET CHECK
step fourstate make fourstate
step encoder_bench make encoder-bench

# FLOW THROUGH GLOBAL PLACEMENT, EQUIVALENCE, EARLY CHECKS
step synthesis make build/synth/pcl_search/synth.v build/synth/pcl_encoder/synth.v build/synth/pcl/synth.v
step flow_search make ci-flow
step equivalence_search make ci-equivalence-flow
step early_search signoff_step signoff run signoff/pcl_search.toml --early build/flow/pcl_search/ci/global_place.def
step early_encoder signoff_step signoff run signoff/pcl_encoder.toml --early build/synth/pcl_encoder/synth.v
step early_top signoff_step signoff run signoff/pcl.toml --early build/synth/pcl/synth.v
step floorplan_check make ci-floorplan-check

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

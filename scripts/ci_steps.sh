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

# One level's runs at both grades side by side, each into a folder of its
# own, the 1.25 GHz one on four cores. The first two arguments after the
# level are the checks of each grade (--only LIST, or empty), the rest are
# common to both. The step passes when both runs pass.
both_grades() {
  local level=$1 checks_1060=$2 checks_1250=$3
  shift 3
  local log_1060 log_1250
  log_1060=$(mktemp -p build/ci) log_1250=$(mktemp -p build/ci)
  signoff_step signoff run "signoff/$level.toml" $checks_1060 "$@" > "$log_1060" 2>&1 &
  local run_1060=$!
  signoff_step signoff run "signoff/${level}_1250.toml" $checks_1250 "$@" -j 4 > "$log_1250" 2>&1 &
  local run_1250=$!
  wait $run_1060
  local status_1060=$?
  wait $run_1250
  local status_1250=$?
  cat "$log_1060" "$log_1250"
  rm -f "$log_1060" "$log_1250"
  [ $status_1060 -eq 0 ] && [ $status_1250 -eq 0 ]
}

# MODEL
step model python3 -m pytest -q model/tests

# FUNCTION AT EVERY LEVEL AND GRADE
# The bench at each grade's period, with coverage and mutants at the top
# once, since they do not depend on the period.
step signoff_search both_grades pcl_search "--only lock,design,bench" "--only lock,design,bench"
step signoff_encoder both_grades pcl_encoder "--only lock,design,bench" "--only lock,design,bench"
step signoff_top both_grades pcl "--only lock,design,bench,coverage,mutants" "--only lock,design,bench"

# FOUR-STATE RESET CHECK AND OWN BENCHES
step fourstate make fourstate
step encoder_bench make encoder-bench
step label_bench make label-bench
step search_bench make search-bench
step table_bench make table-bench

# FLOW THROUGH GLOBAL PLACEMENT, EQUIVALENCE, EARLY CHECKS
step synthesis make build/synth/pcl_search/synth.v build/synth/pcl_encoder/synth.v build/synth/pcl/synth.v
step flow_search make ci-flow
step equivalence_search make ci-equivalence-flow
step early_search both_grades pcl_search "" "" --early build/flow/pcl_search/ci/global_place.def
step early_encoder both_grades pcl_encoder "" "" --early build/synth/pcl_encoder/synth.v
step early_top both_grades pcl "" "" --early build/synth/pcl/synth.v
step floorplan_check make ci-floorplan-check

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Test steps of make ci, each with its log in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# The layout flow runs beside the function checks.
( make ci-flow > build/ci/flow.log 2>&1; echo $? > build/ci/flow.status ) &
flow_job=$!

step model-test make model-test
step lane-test make lane-test
step lane-test-bad make lane-test-bad
step lane-gating make lane-gating
step lane-gating-bad make lane-gating-bad
step formal make formal
step formal-bad make formal-bad
step frames make frames
step frames-bad make frames-bad
step router-test make router-test
step router-test-bad make router-test-bad
step latency make latency
step latency-bad make latency-bad
step restart-test make restart-test
step restart-test-bad make restart-test-bad
step restart-test-mutant make restart-test-mutant
step own-checks-test make own-checks-test

# The function checks on the ECO's patched RTL run beside those on rtl/, each
# at SIGNOFF_CORES threads, so the two chains keep 12 of the 15 cores busy.
rm -f build/ci/eco-function.status
(
  passed=0
  failed=0
  failures=""
  step function-clutter_partition_eco make ci-function-clutter_partition_eco
  step function-presence_engine_eco make ci-function-presence_engine_eco
  echo "$passed $failed $failures" > build/ci/eco-function.status
) > build/ci/eco-function.out 2>&1 &
eco_function_job=$!

step function-clutter_partition make ci-function-clutter_partition
step function-presence_engine make ci-function-presence_engine

wait $eco_function_job
cat build/ci/eco-function.out
if read -r eco_passed eco_failed eco_failures < build/ci/eco-function.status; then
  passed=$((passed + eco_passed))
  failed=$((failed + eco_failed))
  failures="$failures${eco_failures:+ $eco_failures}"
else
  failed=$((failed + 1))
  failures="$failures eco-function"
  echo "FAIL  eco-function  (no status)"
fi

wait $flow_job
if [ "$(cat build/ci/flow.status 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "pass  flow"
else
  failed=$((failed + 1))
  failures="$failures flow"
  echo "FAIL  flow"
  tail -40 build/ci/flow.log | sed 's/^/      /'
fi

step early-clutter_partition make ci-early-clutter_partition
step early-presence_engine make ci-early-presence_engine
step floorplan make ci-floorplan
step xcheck make xcheck
step xcheck-bad make xcheck-bad
step scan make scan
step scan-bad make scan-bad
step flow-results make ci-flow-results
step eco-test make eco-test
step congestion make congestion-map
step equivalence make equivalence
step equivalence-bad make equivalence-bad
step eco-layout make eco-layout
step eco-top-check-bad make eco-top-check-bad
step equivalence-eco make equivalence-clutter_partition FLOW_BUILD=build/eco EQUIVALENCE_DESIGN_SUFFIX=_eco EQUIVALENCE_BUILD=build/equivalence-eco

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

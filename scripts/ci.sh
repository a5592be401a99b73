#!/bin/bash
# Checks that run on every landing

set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
passed=0
failed=0

# Run one step in the background, its output in a log of its own
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" > "build/ci/$name.log" 2>&1 ) &
  pids[$name]=$!
}

# Wait for one step and judge it by its exit code
finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    echo "ci: PASS $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name, last lines of build/ci/$name.log:"
    tail -30 "build/ci/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

declare -A pids

# Start the function checks of both levels beside the slice flow
start function_top signoff run signoff/mxs_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
start function_slice signoff run signoff/mxs_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice
start slice_place make --no-print-directory ci-slice-place
start model python3 -m model.selftest
start four_state make --no-print-directory check-four-state
start stitch make --no-print-directory check-stitch
finish model
finish four_state
finish stitch

# Check the placed slice, and synthesize the top on its views
finish slice_place
if [ -f build/ci/slice_place.ok ]; then
  start slice_check make --no-print-directory ci-slice-check
  start slice_early make --no-print-directory slice-early
  start top_synth make --no-print-directory ci-top-synth
  finish slice_check
  finish slice_early
  finish top_synth
else
  echo "ci: FAIL slice_check, slice_early and top_synth, no placed slice"
  failed=$((failed + 3))
fi
if [ -f build/ci/top_synth.ok ]; then
  start top_early make --no-print-directory ci-top-early
  finish top_early
else
  echo "ci: FAIL top_early, no synthesized top"
  failed=$((failed + 1))
fi

finish function_top
finish function_slice

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

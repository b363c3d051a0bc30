#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# model, vectors, four-state reset check and the rules inside the block
step model make --no-print-directory model-test
step cases make --no-print-directory cases-check
step xcheck make --no-print-directory xcheck
step internal make --no-print-directory internal-check

# bench, coverage and mutants by the sign-off command, beside the flow, which leaves cores idle
# in its single-threaded steps
mkdir -p build/ci
signoff run signoff/bfc.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function.log 2>&1 &
function_pid=$!

# flow through placement with its own gates, then the floorplan targets and early sign-off
step ci-place make --no-print-directory ci-place
step place make --no-print-directory place
step floorplan make --no-print-directory check-floorplan
step early make --no-print-directory early

step function wait $function_pid
cat build/ci/function.log

if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

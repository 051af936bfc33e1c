#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    missed+=("$name")
    tail -n 40 "build/ci/$name.log"
  fi
}

# The function checks run beside placement, whose two timing-driven passes
# keep about one core busy for most of half an hour.
echo "== signoff-function (beside flow-place)"
signoff run signoff/dwc.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci \
  > build/ci/signoff-function.log 2>&1 &
function_checks=$!
echo "== latency-bound (beside flow-place)"
make latency-bound > build/ci/latency-bound.log 2>&1 &
latency_bound=$!
step flow-place make place
if wait "$latency_bound"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  missed+=(latency-bound)
fi
echo "== latency-bound"
tail -n 12 build/ci/latency-bound.log
if wait "$function_checks"; then
  passed=$((passed + 1))
  echo "== signoff-function"
  tail -n 3 build/ci/signoff-function.log
else
  failed=$((failed + 1))
  missed+=(signoff-function)
  echo "== signoff-function"
  tail -n 40 build/ci/signoff-function.log
fi
step four-state make own-fourstate
step floorplan-check make place-check

echo "failed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

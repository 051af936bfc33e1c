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

step signoff-function signoff run signoff/dwc.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci
step flow-place make place
step four-state make own-fourstate
step floorplan-check make place-check

echo "failed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

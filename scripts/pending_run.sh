#!/bin/bash
# run an own check under its key in signoff/pending: a miss (exit 1) with a
# row is a listed miss, a pass with a row fails so that the row is removed,
# and a check that cannot run (any other exit) fails
set -uo pipefail
cd "$(dirname "$0")/.."
key=$1
shift
reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)

"$@"
status=$?

if [ "$status" -eq 0 ] && [ -z "$reason" ]; then
  echo "$key: PASS"
elif [ "$status" -eq 0 ]; then
  echo "$key: passes, but signoff/pending still lists it; remove its row"
  exit 1
elif [ "$status" -eq 1 ] && [ -n "$reason" ]; then
  echo "$key: listed miss ($reason)"
else
  echo "$key: FAIL"
  exit 1
fi

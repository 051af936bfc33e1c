#!/bin/bash
# testbench run latency_bound: the window latency of each kernel held to its
# bound; exit 1 when the run ends on its own bound misses, 2 when it cannot
# build or run or ends in any other way
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/latency_bound}
mkdir -p "$work"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 2
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2

# the testbench's C++ takes too long to compile with optimization
verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 --output-split-cfuncs 1000 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dwc_tb --Mdir "$work/obj" -o dwc_tb \
  tests/latency/kit_cells.sv tests/fourstate/fakeram_256x64.sv $files > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "latency_bound: the testbench did not build"; exit 2; }

timeout 300 "$work/obj/dwc_tb" +test=latency_bound +seed=2 "+period_ns=$period_ns" > "$work/run.log" 2>&1
status=$?
grep -E '^latency_bound' "$work/run.log"
grep -E '^BENCH (PASS|FAIL)' "$work/run.log"

if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/run.log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/run.log"; then
  exit 0
fi
if grep -q '^BENCH FAIL [0-9]* latency figures over the bound' "$work/run.log" && grep -q '^latency_bound miss:' "$work/run.log"; then
  exit 1
fi
tail -n 20 "$work/run.log"
echo "latency_bound: the run ended without its verdict (status $status)"
exit 2

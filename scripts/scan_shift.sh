#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
chains=""
break_chain=""
work="$root/build/scan_shift"
while [ $# -gt 0 ]; do
  case $1 in
    --break) break_chain=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *)
      if [ -z "$netlist" ]; then
        netlist=$1
      elif [ -z "$chains" ]; then
        chains=$1
      else
        echo "usage: $0 NETLIST SCAN_CHAINS [--break CHAIN] [--work DIR]"
        echo "FAIL scan shift: unexpected argument $1"
        exit 2
      fi
      shift ;;
  esac
done
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "FAIL scan shift: netlist '$netlist' or chain table '$chains' missing"
  exit 2
fi
mkdir -p "$work"
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

# chain table for the testbench
awk '$1 == "chain" { printf "%08x\n%08x\n", $4, $6 }' "$chains" > "$work/chains.hex"
if [ "$(wc -l < "$work/chains.hex")" -ne 32 ]; then
  echo "FAIL scan shift: $chains does not list 16 chains"
  exit 2
fi

# The kit's models exist for RVT only, and every flavour has the same
# function, so the copy names RVT cells throughout and flops get the
# delayed wrappers.
sed -E -e 's/^( *)(SDFHx[1-4]|DFFASRHQNx1)_ASAP7_75t_(R|L|SL) /\1\2_delayed /' \
  -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$netlist" > "$work/netlist.v"

# a known fault: the middle flop of one chain gets its SI tied low
if [ -n "$break_chain" ]; then
  length=$(awk -v c="$break_chain" '$1 == "chain" && $2 == c { print $4 }' "$chains")
  if [ -z "$length" ]; then
    echo "FAIL scan shift: no chain $break_chain to break"
    exit 2
  fi
  name=$(awk -v c="$break_chain" -v p=$((length / 2)) '$1 == c && $2 == p { print $3 }' "$chains" | sed 's/\\//g')
  pattern=$(printf '%s' "$name" | sed 's/[][\.*^$/]/\\&/g')
  sed "/ \\\\$pattern  *(/,/;\$/ s/\.SI([^)]*)/.SI(1'b0)/" "$work/netlist.v" > "$work/broken.v"
  if cmp -s "$work/netlist.v" "$work/broken.v"; then
    echo "FAIL scan shift: could not cut $name"
    exit 2
  fi
  mv "$work/broken.v" "$work/netlist.v"
  echo "scan shift: chain $break_chain cut at $name, position $((length / 2))"
fi

# build
start=$(date +%s)
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$root/tests/scan/scan_shift_tb.sv" "$root/tests/scan/delayed_flops.v" "$work/netlist.v" \
    "$root/tests/scan/fakeram_256x64.v" "$models/stdcell/empty.v" \
    "$models"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/build.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$work/build.log" | tail -n 20
  echo "FAIL scan shift: testbench does not build"
  exit 1
fi
built=$(date +%s)

# run
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/run.log" 2>&1
finished=$(date +%s)
grep -E '^chain [0-9]+:' "$work/run.log"
echo "scan shift: build $((built - start)) s, run $((finished - built)) s"
if grep -q '^PASS scan shift' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log"; then
  grep '^PASS scan shift' "$work/run.log"
  exit 0
fi
if ! grep '^FAIL scan shift' "$work/run.log"; then
  tail -n 20 "$work/run.log"
  echo "FAIL scan shift: simulation ended without a verdict"
fi
exit 1

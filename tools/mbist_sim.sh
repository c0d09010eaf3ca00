#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ] || { [ "$1" != --rtl ] && [ "$1" != --netlist ]; }; then
  echo "usage: $0 --rtl DIR OUT [+PLUSARG...] | --netlist FILE OUT [+PLUSARG...]" >&2
  exit 2
fi
kind=$1
source=$2
out=$3
shift 3
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${SIM_TIMEOUT:=1200}"

fail() {
  echo "memory test simulation FAIL: $*" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
files=$out/files.f
options=()

# macro models and their fault hooks
echo sim/mec_fault_pkg.sv > "$files"
ls sim/fakeram*.sv sim/fakeregfile*.sv >> "$files"

if [ "$kind" = --rtl ]; then
  [ -f "$source/mec.sv" ] || fail "no RTL in $source"
  echo "$source/mec_pkg.sv" >> "$files"
  ls "$source"/*.sv | grep -v '/mec_pkg\.sv$' >> "$files"
  echo sim/ICGx1_ASAP7_75t_R.sv >> "$files"
else
  [ -s "$source" ] || fail "no netlist $source"
  python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v" > "$out/cells.log" \
    || fail "cell models: $(cat "$out/cells.log")"
  echo "$out/cells.v" >> "$files"
  echo "$source" >> "$files"
  options+=(-nospecify)
fi
echo sim/mec_mbist_tb.sv >> "$files"

# poppy exits 1 on $error; the pass line guards against a run that ends early
status=0
timeout "$SIM_TIMEOUT" poppy sim -f "$files" --top mec_mbist_tb --timescale 1ns/1ps --seed 1 \
  --cache "$out/cache" "${options[@]}" "$@" > "$out/sim.log" 2>&1 || status=$?

grep -E '^mbist|MBIST' "$out/sim.log" || true
[ "$status" -ne 124 ] || fail "time-out after $SIM_TIMEOUT s, log $out/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, log $out/sim.log"
grep -q '^MBIST PASS' "$out/sim.log" || fail "no pass line, log $out/sim.log"
echo "memory test simulation PASS ($kind $source)"

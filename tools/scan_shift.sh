#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS OUT" >&2
  exit 2
fi
netlist=$1
chains=$2
out=$3
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${SIM_TIMEOUT:=1200}"

fail() {
  echo "scan shift simulation FAIL: $*" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

python3 scripts/scan_vectors.py "$chains" "$out/vectors.hex" --probes "$out/probes.sv" --elements "$out/elements.hex" \
  > "$out/vectors.log" 2>&1 \
  || fail "$(cat "$out/vectors.log")"
cycles=$(sed -n 's/^cycles \([0-9]*\)$/\1/p' "$out/vectors.log")
[ -n "$cycles" ] || fail "no cycle count from the vector generator"
[ -s "$netlist" ] || fail "no netlist $netlist"

python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v" > "$out/cells.log" \
  || fail "cell models: $(cat "$out/cells.log")"
{
  echo sim/mec_fault_pkg.sv
  ls sim/fakeram*.sv sim/fakeregfile*.sv
  echo "$out/cells.v"
  echo "$netlist"
  echo tb/mec_scan_shift_tb.sv
  echo "$out/probes.sv"
} > "$out/files.f"

# poppy exits 1 on $error; the pass lines guard against a run that ends early
# the probe module is the top, and holds the bench
status=0
timeout "$SIM_TIMEOUT" poppy sim -f "$out/files.f" --top mec_scan_probe --timescale 1ns/1ps --seed 1 -nospecify \
  --cache "$out/cache" "+vectors=$out/vectors.hex" "+cycles=$cycles" "+elements=$out/elements.hex" \
  > "$out/sim.log" 2>&1 || status=$?

grep -m 10 'expected' "$out/sim.log" || true
grep -E '^chain|SCAN SHIFT|SCAN PROBE' "$out/sim.log" || true
[ "$status" -ne 124 ] || fail "time-out after $SIM_TIMEOUT s, log $out/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, log $out/sim.log"
grep -q '^SCAN SHIFT PASS' "$out/sim.log" || fail "no pass line at scan_out, log $out/sim.log"
grep -q '^SCAN PROBE PASS' "$out/sim.log" || fail "no pass line from the element probes, log $out/sim.log"
echo "scan shift simulation PASS ($netlist)"

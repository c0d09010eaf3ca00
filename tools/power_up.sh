#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_DIR OUT" >&2
  exit 2
fi
source=$1
out=$2
: "${SIM_TIMEOUT:=600}"

fail() {
  echo "power-up simulation FAIL: $*" >&2
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
[ -f "$source/mec.sv" ] || fail "no RTL in $source"

# the bench's files, with the RTL from the folder given
files=$out/files.f
echo "-I$source" > "$files"
echo "$source/mec_pkg.sv" >> "$files"
echo sim/mec_fault_pkg.sv >> "$files"
ls "$source"/*.sv | grep -v '/mec_pkg\.sv$' >> "$files"
ls sim/fakeram*.sv sim/fakeregfile*.sv sim/ICGx1_ASAP7_75t_R.sv >> "$files"
echo tb/mec_tb.sv >> "$files"

# the mbist run with the block's registers and memories started at all ones and at three random states; the
# run releases trst_n after one tck period. poppy exits 1 on $error and on a failed assertion
for start in 1 random:1 random:2 random:3; do
  log=$out/start_${start/:/_}.log
  status=0
  timeout "$SIM_TIMEOUT" poppy sim -f "$files" --top mec_tb --timescale 1ns/1ps --seed 1 \
    --two-state="$start" --two-state-module mec --cache "$out/cache" +test=mbist > "$log" 2>&1 || status=$?
  grep -m 2 -A 1 '^ERROR' "$log" || true
  [ "$status" -ne 124 ] || fail "start $start: time-out after $SIM_TIMEOUT s, log $log"
  [ "$status" -eq 0 ] || fail "start $start: simulator exit $status, log $log"
  grep -q '^BENCH PASS' "$log" || fail "start $start: no pass line, log $log"
  echo "power-up start $start: pass"
done
echo "power-up simulation PASS ($source)"

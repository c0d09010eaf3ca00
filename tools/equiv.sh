#!/usr/bin/env bash
# eqcheck of the placed netlist against the RTL, register by register; exit 0 only when eqcheck proves them equal
# with EQUIV_FAULT (a sed script) the netlist is changed first, and exit 0 means that eqcheck found the change
set -euo pipefail

: "${EQUIV_WORK:?}" "${EQUIV_DB:?}" "${EQUIV_RTL:?}" "${EQUIV_LIBS:?}" "${EQUIV_SYNTH_LIBS:?}"
: "${EQUIV_CLOCKS:?}" "${EQUIV_WALL_S:?}" "${EQUIV_THREADS:?}" "${PNR_TOOL:?}"
fault="${EQUIV_FAULT:-}"

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$EQUIV_WORK"
mkdir -p "$EQUIV_WORK/in"
work=$(realpath "$EQUIV_WORK")

# reference: the RTL in word-level cells, each register bit a flop named as in the netlist, without scan outputs
EQUIV_SOURCES="$EQUIV_RTL" EQUIV_LIBS="$EQUIV_SYNTH_LIBS" EQUIV_WORDS="$work/in/ref.v" EQUIV_REMOVED="$work/removed.txt" \
  gatesyn tools/equiv_words.tcl > "$work/ref.log" 2>&1
if [[ ! -s "$work/in/ref.v" ]]; then
  echo "equiv: no reference written, see $work/ref.log" >&2
  exit 1
fi

# register bits without a flop: unread ones need no partner, any other is taken on trust by the reference
awk '/^#/ { next } $2 != "kept" { count[$2]++ } END { for (c in count) printf "equiv: %d register bits %s in the reference\n", count[c], c }' \
  "$work/removed.txt"
if awk '/^#/ { next } $2 != "kept" && $2 != "plain" { found = 1 } END { exit !found }' "$work/removed.txt"; then
  echo "equiv: register bits joined or fixed by proof, which the reference would take on trust:" >&2
  awk '!/^#/ && $2 != "kept" && $2 != "plain"' "$work/removed.txt" | head -n 20 >&2
  exit 1
fi

# candidate: the placed netlist, scan outputs removed and lockup latches bridged
EQUIV_DB="$EQUIV_DB" EQUIV_NETLIST="$work/in/net.v" "$PNR_TOOL" -exit -no_init tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1
grep '^equiv:' "$work/netlist.log"
if [[ -n "$fault" ]]; then
  cp "$work/in/net.v" "$work/net.clean.v"
  sed -i -f "$fault" "$work/in/net.v"
  if cmp -s "$work/net.clean.v" "$work/in/net.v"; then
    echo "equiv: $fault changed nothing in the netlist" >&2
    exit 1
  fi
  diff "$work/net.clean.v" "$work/in/net.v" > "$work/fault.diff" || true
  rm "$work/net.clean.v"
fi

# job
# registers are paired by name, so each register's next state and each port is compared as logic between them;
# the clocks are asynchronous, so control_rule is off and glitches and crossings are left to the timer and the
# bench; scan_en is held low because scan is compared in functional mode only
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: 'mec'
verilog_design2_top: 'mec'
liberty_files: [$(quote $EQUIV_LIBS)]
registers: paired
coarse_cells: words
golden_x: free
clock: [$(quote $EQUIV_CLOCKS)]
control_rule: off
constants: {scan_en: 0}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -v 'the search is at work' run.log | tail -n 8
python3 -c "
import json
report = json.load(open('report.json'))
stores = report['counted']['stores']
unmatched = report.get('diagnosis', {}).get('unmatched', [])
print(f'equiv: {stores[0]} reference and {stores[1]} netlist register bits, {len(unmatched)} without a partner,',
      f'{report[\"resources\"][\"wall_s\"]:.0f} s')
" || true

if [[ -n "$fault" ]]; then
  if [[ $status -eq 1 ]]; then
    echo "equiv: eqcheck found the change of $fault (not equivalent, exit 1)"
    exit 0
  fi
  echo "equiv: eqcheck did not find the change of $fault (exit $status)" >&2
  exit 1
fi
case $status in
  0) echo "equiv: placed netlist equal to the RTL" ;;
  1) echo "equiv: not equivalent, see $work/report.json" >&2 ;;
  2) echo "equiv: no answer within $EQUIV_WALL_S s, which counts as a failure" >&2 ;;
  *) echo "equiv: eqcheck refused the job or could not run (exit $status), see $work/run.log" >&2 ;;
esac
exit $((status == 0 ? 0 : 1))

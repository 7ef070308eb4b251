#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
design=${DESIGN:-tower_rwc}
views=${VIEWS:-build/$design/views}
work=${WORK:-build/$design/views/check_case}
mkdir -p $work

for file in ${design}_ss.lib ${design}_ss_early.lib $design.v $design.spef; do
  if [ ! -s $views/$file ]; then
    echo "views case: no $views/$file"
    exit 1
  fi
done

# DAMAGED VIEWS
# The late SS view with the setup value of one west input raised by 20 ps and without the
# constant function of axi_bresp[0], and the early SS view with every clock-to-output value of
# east_valid rising raised by 20 ps.
late=$work/${design}_ss.lib
early=$work/${design}_ss_early.lib
awk '
  /pin\("west_i\[3\]"\)/ { port = 1 }
  port && /timing_type : setup_rising/ { setup = 1 }
  port && setup && !raised && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 20
    sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value) "\"")
    raised = 1
  }
  /pin\("axi_bresp\[0\]"\)/ { constant = 1 }
  constant && /function : "0";/ { constant = 0; removed = 1; next }
  { print }
  END { if (!raised || !removed) exit 1 }
' $views/${design}_ss.lib > $late || { echo "views case: no setup arc on west_i[3] or no constant axi_bresp[0] in $views/${design}_ss.lib"; exit 1; }
awk '
  /pin\("east_valid"\)/ { port = 1 }
  port && /cell_rise\(/ { table = 1 }
  port && table && !raised && /values\("/ {
    match($0, /"[^"]+"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    line = sprintf("%.5f", values[1] + 20)
    for (i = 2; i <= count; i++) line = line "," sprintf("%.5f", values[i] + 20)
    sub(/"[^"]+"/, "\"" line "\"")
    raised = 1
  }
  { print }
  END { if (!raised) exit 1 }
' $views/${design}_ss_early.lib > $early || { echo "views case: no clock-to-output arc on east_valid in $views/${design}_ss_early.lib"; exit 1; }

# The views as written, then the damaged ones, which must add exactly these three misses.
tools/check_views.py --design $design --views $views --netlist $views/$design.v --spef $views/$design.spef \
  --corners ss --work $work/written > $work/written.log 2>&1
written=$(sed -n 's/^SS: .* \([0-9]*\) misses$/\1/p' $work/written.log)

if tools/check_views.py --design $design --views $views --netlist $views/$design.v --spef $views/$design.spef \
    --corners ss --lib ss=$late --lib ss_early=$early --work $work/damaged > $work/damaged.log 2>&1; then
  cat $work/damaged.log
  echo "views case: the check passes the damaged views"
  exit 1
fi
damaged=$(sed -n 's/^SS: .* \([0-9]*\) misses$/\1/p' $work/damaged.log)
# Each damaged arc reads 20 ps more than the same arc of the written views (column 9, view minus
# routed block), whatever the written views' own difference is on it.
setup_row="^west_i\[3\],${design}_ss.lib,setup,clk,rise,"
early_row="^east_valid,${design}_ss_early.lib,early,clk,rise,"
raised_by_20() {
  local before after
  before=$(grep "$1" $work/written/check_views_ss.txt | cut -d, -f9)
  after=$(grep "$1" $work/damaged/check_views_ss.txt | cut -d, -f9)
  [ -n "$before" ] && [ -n "$after" ] && awk -v b="$before" -v a="$after" 'BEGIN { d = a - b; exit !(d > 19 && d < 21) }'
}
if [ -z "$written" ] || [ -z "$damaged" ] || [ "$damaged" -ne $((written + 3)) ] \
    || ! raised_by_20 "$setup_row" || ! raised_by_20 "$early_row" \
    || ! grep -q "MISS axi_bresp\[0\] output: ${design}_ss.lib does not hold it at 0" $work/damaged.log; then
  cat $work/written.log $work/damaged.log
  echo "views case: the damaged views fail, but not on the three damaged items alone"
  exit 1
fi

if tools/check_views.py --design $design --views $views --netlist $views/$design.v --spef $work/missing.spef \
    --corners ss > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "views case: the check passes without a SPEF"
  exit 1
fi

grep -h "MISS\|FAIL" $work/damaged.log $work/missing.log
echo "views case: the check fails on a 20 ps setup error, a 20 ps early clock-to-output error, a lost constant and a missing SPEF"

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
views=${VIEWS:-build/tower_rwc/views}
work=${WORK:-build/tower_rwc/views/check_case}
mkdir -p $work

for file in tower_rwc_ss.lib tower_rwc.v tower_rwc.spef; do
  if [ ! -s $views/$file ]; then
    echo "views case: no $views/$file"
    exit 1
  fi
done

# The SS view with the setup value of one west input raised by 20 ps.
wrong=$work/tower_rwc_ss.lib
awk '
  /pin\("west_i\[3\]"\)/ { port = 1 }
  port && /timing_type : setup_rising/ { setup = 1 }
  port && setup && !done && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 20
    sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value) "\"")
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' $views/tower_rwc_ss.lib > $wrong || { echo "views case: no setup arc on west_i[3] in $views/tower_rwc_ss.lib"; exit 1; }

# The views as written, then with the shifted arc. The shifted one must add exactly that miss.
tools/check_views.py --views $views --netlist $views/tower_rwc.v --spef $views/tower_rwc.spef \
  --corners ss --work $work/written > $work/written.log 2>&1
written=$(sed -n 's/^SS view .* \([0-9]*\) over 10 ps$/\1/p' $work/written.log)

if tools/check_views.py --views $views --netlist $views/tower_rwc.v --spef $views/tower_rwc.spef \
    --corners ss --lib ss=$wrong --work $work/shifted > $work/shifted.log 2>&1; then
  cat $work/shifted.log
  echo "views case: the check passes with west_i[3] setup 20 ps off"
  exit 1
fi
shifted=$(sed -n 's/^SS view .* \([0-9]*\) over 10 ps$/\1/p' $work/shifted.log)
row=$(grep '^west_i\[3\],setup rise clk' $work/shifted/check_views_ss.txt)
if [ -z "$written" ] || [ -z "$shifted" ] || [ "$shifted" -ne $((written + 1)) ] \
    || ! awk -F, '{ exit !($5 > 19 && $5 < 21) }' <<< "$row"; then
  cat $work/written.log $work/shifted.log
  echo "views case: the shifted view fails, but not on the west_i[3] setup arc alone"
  exit 1
fi

if tools/check_views.py --views $views --netlist $views/tower_rwc.v --spef $work/missing.spef \
    --corners ss > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "views case: the check passes without a SPEF"
  exit 1
fi

echo "$row"
grep -h "FAIL" $work/shifted.log $work/missing.log
echo "views case: the check fails on a 20 ps setup error and on a missing SPEF"

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
trial=${1:-build/tower_rwc/results/asap7/tower_rwc/base/4_cts.odb}
work=${WORK:-build/clock_report_case}
mkdir -p $work

if [ ! -s "$trial" ]; then
  echo "clock report case: no trial tree database at $trial"
  exit 1
fi

# Read with placement estimates, the flow's tree before routing misses the insertion target (363.3 ps
# in run cts-branches), where the extracted routing meets it.
if ODB=$trial openroad -no_init -no_splash -threads 2 -exit tools/clock_report.tcl > $work/trial.log 2>&1; then
  grep -v "^\[" $work/trial.log
  echo "clock report case: the trial tree passes"
  exit 1
fi
for miss in "FAIL clk insertion"; do
  if ! grep -q "$miss" $work/trial.log; then
    tail -30 $work/trial.log
    echo "clock report case: the trial tree fails, but not with \"$miss\""
    exit 1
  fi
done

if ODB=$work/missing.odb openroad -no_init -no_splash -threads 2 -exit tools/clock_report.tcl > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "clock report case: the report passes without a database"
  exit 1
fi

grep -h "^FAIL" $work/trial.log $work/missing.log
echo "clock report case: the trial tree and a missing database both fail"

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
good=${1:-build/tower_rwc_pair/results/asap7/tower_rwc_pair/base/6_final.odb}
[ $# -gt 0 ] && shift
work=${WORK:-build/pair_ir_case}
mkdir -p $work

# GOOD DATABASE
if ! tools/pair_grid_ir.py $good "$@" > $work/good.log 2>&1; then
  cat $work/good.log
  echo "pair grid IR case: the check fails on $good"
  exit 1
fi

# V8 CUTS REMOVED
rm -f $work/v8_removed.odb
GOOD_ODB=$good BAD_ODB=$work/v8_removed.odb openroad -no_init -no_splash -threads 1 -exit \
  tests/cases/pair_grid_ir/damage.tcl > $work/damage.log 2>&1
if [ ! -f $work/v8_removed.odb ]; then
  cat $work/damage.log
  echo "pair grid IR case: the damaged copy was not written"
  exit 1
fi
if tools/pair_grid_ir.py $work/v8_removed.odb "$@" > $work/v8_removed.log 2>&1; then
  cat $work/v8_removed.log
  echo "pair grid IR case: the check passes with VDD fed only from the outer M9 straps"
  exit 1
fi
if ! grep -q "^PAIR GRID IR FAIL: VDD drops" $work/v8_removed.log; then
  cat $work/v8_removed.log
  echo "pair grid IR case: the damaged copy fails for another reason than the VDD drop"
  exit 1
fi
rm -f $work/v8_removed.odb

# MISSING DATABASE
if tools/pair_grid_ir.py $work/missing.odb "$@" > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "pair grid IR case: the check passes without a database"
  exit 1
fi

grep "PAIR GRID IR" $work/good.log $work/v8_removed.log $work/missing.log
echo "pair grid IR case: the check passes on $good and fails without V8 cuts and without a database"

#!/bin/bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE CHAINS"
  exit 2
fi
database=$(realpath "$1")
chains=$(realpath "$2")
cd "$(dirname "$0")/../../.."
work=${WORK:-build/scan_case}
mkdir -p $work

if ! tools/scan_shift_sim.py "$database" "$chains" --work $work/good > $work/good.log 2>&1; then
  tail -20 $work/good.log
  echo "scan case: the stitched design fails the flush"
  exit 1
fi

SCAN_CHAINS=$chains BROKEN_NETLIST=$work/broken.v openroad -no_init -no_splash -threads 4 -db "$database" \
  -exit tests/cases/scan/skip_flop.tcl > $work/break.log 2>&1
if [ ! -s $work/broken.v ]; then
  tail -20 $work/break.log
  echo "scan case: no broken netlist was written"
  exit 1
fi
if tools/scan_shift_sim.py $work/broken.v "$chains" --work $work/broken > $work/broken.log 2>&1; then
  echo "scan case: the flush passes on a chain that skips a flop"
  exit 1
fi

grep -h "SCAN SHIFT" $work/good.log $work/broken.log
echo "scan case: the stitched design passes and the broken chain fails"

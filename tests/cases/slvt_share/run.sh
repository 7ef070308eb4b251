#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/slvt_share_case}
mkdir -p $work

if tools/slvt_share.py tests/cases/slvt_share/too_many_slvt.v > $work/too_many_slvt.log 2>&1; then
  cat $work/too_many_slvt.log
  echo "slvt share case: the check passes on a netlist with 40% SLVT"
  exit 1
fi
if ! grep -q "above the limit" $work/too_many_slvt.log; then
  cat $work/too_many_slvt.log
  echo "slvt share case: the 40% netlist fails for another reason"
  exit 1
fi

if tools/slvt_share.py tests/cases/slvt_share/unknown_cell.v > $work/unknown_cell.log 2>&1; then
  cat $work/unknown_cell.log
  echo "slvt share case: the check passes on a netlist with a cell that is not in the kit"
  exit 1
fi

cat $work/too_many_slvt.log $work/unknown_cell.log
echo "slvt share case: the check fails on too many SLVT cells and on a cell outside the kit"

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/reset_xcheck_case}
rm -rf $work
mkdir -p $work/rtl

if ! WORK=$work/good tools/reset_xcheck.sh > $work/good.log 2>&1; then
  tail -20 $work/good.log
  echo "reset xcheck case: the RTL itself fails the check"
  exit 1
fi

cp rtl/*.sv $work/rtl/
if ! patch -s -d $work -p1 < tests/cases/reset_xcheck/north_index_reset.patch; then
  echo "reset xcheck case: the patch does not apply to the RTL"
  exit 1
fi
if WORK=$work/broken tools/reset_xcheck.sh $work/rtl > $work/broken.log 2>&1; then
  echo "reset xcheck case: the check passes with north_index left out of the reset"
  exit 1
fi

head -4 $work/broken.log
tail -1 $work/broken.log
tail -1 $work/good.log
echo "reset xcheck case: the RTL passes and the copy without the north_index reset fails"

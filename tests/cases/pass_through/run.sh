#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/pass_through_case}
mkdir -p $work

if tools/pass_through.py tests/cases/pass_through/third_register.v > $work/third_register.log 2>&1; then
  cat $work/third_register.log
  echo "pass through case: the check passes with a third register on west_q[5]"
  exit 1
fi
if ! grep -q "^MISS west_q\[5\] reaches east_q\[5\] through 3 registers$" $work/third_register.log \
    || [ "$(grep -c '^MISS' $work/third_register.log)" -ne 1 ]; then
  cat $work/third_register.log
  echo "pass through case: the netlist fails for another reason than the third register"
  exit 1
fi

grep "west_q\[5\]\|FAIL" $work/third_register.log
echo "pass through case: the check fails on the third register of west_q[5] alone"

#!/bin/bash
# The hold margin check on damaged inputs: 40 ps more hold uncertainty on every clock leaves the
# routed block short of both floors, and a missing SPEF stops the check. Each must fail.
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tower_rwc/hold_margin_case}
mkdir -p $work

for name in LIB_FILES NETLIST SPEF; do
  if [ -z "${!name:-}" ]; then
    echo "hold margin case: $name is not set (the inputs of make hold-margin)"
    exit 1
  fi
done

cat > $work/tight.sdc <<'SDC'
set_clock_uncertainty -hold 50 [all_clocks]
SDC

if MODE=func EXTRA_SDC=$work/tight.sdc sta -no_init -no_splash -threads 2 -exit tools/hold_margin.tcl \
    > $work/tight.log 2>&1; then
  grep "^PASS\|^FAIL\|^HOLD" $work/tight.log
  echo "hold margin case: the block passes with 40 ps more hold uncertainty"
  exit 1
fi
if ! grep -q "^FAIL func register hold at FF" $work/tight.log || ! grep -q "^FAIL func sram hold at FF" $work/tight.log; then
  tail -30 $work/tight.log
  echo "hold margin case: the added uncertainty fails, but not on both floors"
  exit 1
fi

if MODE=func SPEF=$work/missing.spef sta -no_init -no_splash -threads 2 -exit tools/hold_margin.tcl \
    > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "hold margin case: the check passes without a SPEF"
  exit 1
fi

grep -h "^FAIL" $work/tight.log $work/missing.log
echo "hold margin case: the check fails with 40 ps more hold uncertainty and without a SPEF"

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tower_rwc/views/pair_timing_case}
mkdir -p $work

for name in LIB_FILES BLOCK_NETLIST BLOCK_SPEF PAIR_NETLIST; do
  if [ -z "${!name:-}" ]; then
    echo "pair timing case: $name is not set (the SS inputs of make pair-timing)"
    exit 1
  fi
done

# Setup uncertainty leaves 200 ps of the clk period, less than any register-to-register path
# across the boundary takes.
cat > $work/tight.sdc <<'SDC'
set_clock_uncertainty -setup 800 [get_clocks clk]
SDC

if CORNER=SS SIDES=max PAIR_SDC="constraints/func.sdc constraints/tower_rwc_pair.sdc $work/tight.sdc" \
    sta -no_init -no_splash -threads 2 -exit tools/pair_timing.tcl > $work/tight.log 2>&1; then
  grep "^PASS\|^FAIL\|^PAIR" $work/tight.log
  echo "pair timing case: the pair passes with 200 ps left of the clk period"
  exit 1
fi
if ! grep -q "^FAIL setup SS boundary: worst slack -" $work/tight.log; then
  tail -30 $work/tight.log
  echo "pair timing case: the tight period fails, but not across the boundary"
  exit 1
fi

if CORNER=SS SIDES=max BLOCK_SPEF=$work/missing.spef \
    sta -no_init -no_splash -threads 2 -exit tools/pair_timing.tcl > $work/missing.log 2>&1; then
  cat $work/missing.log
  echo "pair timing case: the pair passes without the block's SPEF"
  exit 1
fi

grep -h "^FAIL" $work/tight.log $work/missing.log
echo "pair timing case: the pair fails on a tight period across the boundary and without the block's SPEF"

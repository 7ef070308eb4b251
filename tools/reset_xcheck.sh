#!/bin/bash
set -u
if [ $# -gt 1 ]; then
  echo "usage: $0 [RTL_DIR]"
  exit 2
fi
rtl=$(realpath "${1:-$(dirname "$0")/../rtl}")
cd "$(dirname "$0")/.."
work=${WORK:-build/reset_xcheck}
mkdir -p $work

fail() {
  echo "RESET XCHECK FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on this machine"
done
sources=$(ls $rtl/*.sv 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl"

# The 48-bin grade's top module wraps tower_rwc and lies in rtl/l64.
top=${DESIGN:-tower_rwc}
if [ "$top" != tower_rwc ]; then
  [ -f rtl/l64/$top.sv ] || fail "no top module rtl/l64/$top.sv"
  sources="$sources rtl/l64/$top.sv"
fi

# BUILD
rm -f $work/sim.vvp
iverilog -g2012 -DRWC_TOP=$top -o $work/sim.vvp -s reset_xcheck_tb tests/reset/reset_xcheck_tb.sv $sources \
  sim/fakeram_256x128.sv sim/fakeram_256x64.sv tests/reset/icg_model.sv > $work/build.log 2>&1
status=$?
# Icarus makes an always_comb that reads a constant part select sensitive to the whole vector.
# That changes no value, so this one message is accepted and any other output fails the check.
unexpected=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" $work/build.log)
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  fail "Icarus did not build the testbench cleanly (see $work/build.log)"
fi

# SIMULATION
timeout 300 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep "^XCHECK" $work/sim.log
[ $status -eq 0 ] || fail "vvp ended with status $status"
last=$(grep "^RESET XCHECK" $work/sim.log | tail -1)
[ -n "$last" ] || fail "the simulation gave no verdict"
echo "$last"
[ "$last" = "RESET XCHECK PASS" ]

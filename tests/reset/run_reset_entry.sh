#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
tests=(commit_at_clk_reset valid_at_aclk_reset aclk_reset_at_strobe)
build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT

fail_all() {
  for test in "${tests[@]}"; do
    echo "FAIL $test"
  done
  exit 1
}

# SOURCES
if ! design_files=$(jq -r '.files[]' "$root/design.json"); then
  echo "design.json has no file list"
  fail_all
fi
sources=()
for file in $design_files; do
  case $file in
    rtl/*) sources+=("$rtl_dir/${file#rtl/}") ;;
    *) sources+=("$root/$file") ;;
  esac
done
sources+=(
  "$root/sim/fakeram_256x128.sv"
  "$root/sim/fakeram_256x64.sv"
  "$root/tests/reset/icg_model.sv"
  "$root/tests/reset/reset_entry_tb.sv"
)
missing=0
for source in "${sources[@]}"; do
  if [[ ! -f $source ]]; then
    echo "missing $source"
    missing=1
  fi
done
if (( missing )); then
  fail_all
fi

# COMPILE
echo "RTL from $rtl_dir"
program=$build/reset_entry.vvp
if ! iverilog -g2012 -s reset_entry_tb -o "$program" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log"
  fail_all
fi

# RUN
failures=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  start=$(date +%s.%N)
  timeout 60 vvp -n "$program" "+test=$test" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if (( status == 0 )) && grep -qx "PASS $test" "$log" && ! grep -q '^ERROR' "$log"; then
    printf 'PASS %-22s %6.1f s\n' "$test" "$seconds"
  else
    printf 'FAIL %-22s %6.1f s (exit %d)\n' "$test" "$seconds" "$status"
    grep -E '^(ERROR|FAIL)' "$log" | head -20 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
done

exit $(( failures > 0 ))

#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/tower_rwc/views/pair_views_case}
rm -rf $work
mkdir -p $work/far $work/short

# VIEWS 12 PS OFF
for corner in SS FF; do
  printf 'PASS setup %s boundary: worst slack 500.0 ps over 25 endpoints\nPASS hold %s boundary: worst slack 60.0 ps over 25 endpoints\n' \
    $corner $corner > $work/far/$corner.log
  printf 'PASS setup %s boundary: worst slack 505.0 ps over 25 endpoints\nPASS hold %s boundary: worst slack 72.0 ps over 25 endpoints\n' \
    $corner $corner > $work/far/views_$corner.log
done
if tools/pair_views.py $work/far > $work/far.log; then
  cat $work/far.log
  echo "pair views case: views 12 ps off the flat hold pass"
  exit 1
fi
grep -q "hold .* +12.0  MISS" $work/far.log || { cat $work/far.log; echo "pair views case: the hold miss is not named"; exit 1; }

# NO HOLD LINE
cp $work/far/SS.log $work/far/FF.log $work/short/
grep setup $work/far/views_SS.log > $work/short/views_SS.log
cp $work/far/SS.log $work/short/views_FF.log
sed -i 's/ SS / FF /' $work/short/views_FF.log
if tools/pair_views.py $work/short > $work/short.log; then
  cat $work/short.log
  echo "pair views case: a views log without hold passes"
  exit 1
fi

grep -h "MISS\|FAIL" $work/far.log $work/short.log
echo "pair views case: views 12 ps off and a log without hold both fail"

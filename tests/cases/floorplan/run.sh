#!/bin/bash
set -u
if [ $# -ne 1 ]; then
  echo "usage: $0 DATABASE (with the flow settings in the environment)"
  exit 2
fi
database=$(realpath "$1")
cd "$(dirname "$0")/../../.."
work=${WORK:-build/floorplan_case}
mkdir -p $work

if ! openroad -no_init -no_splash -threads 4 -db "$database" -exit tools/check_floorplan.tcl > $work/good.log 2>&1; then
  grep -h "MISS\|CHECK" $work/good.log
  echo "floorplan case: the design itself fails the check"
  exit 1
fi

for mutation in move_macro move_pin widen_die; do
  BAD_DATABASE=$work/$mutation.odb openroad -no_init -no_splash -threads 4 -db "$database" \
    -exit tests/cases/floorplan/$mutation.tcl > $work/$mutation.make.log 2>&1
  if [ ! -s $work/$mutation.odb ]; then
    tail -20 $work/$mutation.make.log
    echo "floorplan case: $mutation wrote no database"
    exit 1
  fi
  if openroad -no_init -no_splash -threads 4 -db $work/$mutation.odb -exit tools/check_floorplan.tcl > $work/$mutation.log 2>&1; then
    echo "floorplan case: the check passes after $mutation"
    exit 1
  fi
  grep -h "MISS\|CHECK" $work/$mutation.log
done

grep -h "CHECK" $work/good.log
echo "floorplan case: the design passes and every damaged copy fails"

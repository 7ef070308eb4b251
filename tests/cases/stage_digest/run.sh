#!/bin/bash
# tools/stage_digest.py on written GDS files: two that differ only in their dates give one digest,
# a changed cell name gives another, and a truncated file and one without ENDLIB fail.
set -u
cd "$(dirname "$0")/../../.."
work=${WORK:-build/stage_digest_case}
mkdir -p $work

python3 - "$work" <<'PY'
import struct, sys
work = sys.argv[1]

def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload

def library(year, cell):
    date = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    name = cell.encode().ljust((len(cell) + 1) // 2 * 2, b"\0")
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, date)
            + record(0x0206, b"LIB\0") + record(0x0305, bytes(16))
            + record(0x0502, date) + record(0x0606, name) + record(0x0700) + record(0x0400))

open(f"{work}/a.gds", "wb").write(library(2025, "TOP"))
open(f"{work}/b.gds", "wb").write(library(2026, "TOP"))
open(f"{work}/c.gds", "wb").write(library(2025, "TOQ"))
open(f"{work}/cut.gds", "wb").write(library(2025, "TOP")[:-6])
open(f"{work}/open.gds", "wb").write(library(2025, "TOP")[:-4])
PY

digest() { tools/stage_digest.py "$1" | cut -d' ' -f1; }
a=$(digest $work/a.gds) && b=$(digest $work/b.gds) && c=$(digest $work/c.gds) || {
  echo "stage digest case: a well-formed GDS failed"; exit 1; }
if [ "$a" != "$b" ]; then
  echo "stage digest case: two GDS files that differ only in their dates differ ($a, $b)"
  exit 1
fi
if [ "$a" = "$c" ]; then
  echo "stage digest case: a changed cell name leaves the digest as it was"
  exit 1
fi
for bad in cut open; do
  if tools/stage_digest.py $work/$bad.gds > $work/$bad.log 2>&1; then
    echo "stage digest case: the $bad GDS gave a digest"
    exit 1
  fi
  tail -1 $work/$bad.log
done
echo "stage digest case: dates are left out, a cell name counts, and damaged files fail"

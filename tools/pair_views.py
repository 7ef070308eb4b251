#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT_PS = 10.0
LINE = re.compile(r"^(PASS|FAIL) (setup|hold) (SS|FF) boundary: worst slack (-?[0-9.]+) ps over (\d+) endpoints$")


def boundary(path):
    if not os.path.isfile(path):
        return None, f"no log {path}"
    found = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                found[match.group(2)] = float(match.group(4))
    return found, None


def main():
    parser = argparse.ArgumentParser(description="The pair's seam timed with the block's views against flat timing")
    parser.add_argument("folder", help="folder with SS.log, FF.log, views_SS.log and views_FF.log of tools/pair_timing.tcl")
    parser.add_argument("--corners", default="SS,FF")
    arguments = parser.parse_args()

    misses = 0
    print(f"{'corner':<7} {'check':<6} {'flat ps':>9} {'views ps':>9} {'diff ps':>8}")
    for corner in arguments.corners.split(","):
        flat, flat_error = boundary(os.path.join(arguments.folder, f"{corner}.log"))
        views, views_error = boundary(os.path.join(arguments.folder, f"views_{corner}.log"))
        for error in (flat_error, views_error):
            if error:
                print(f"MISS {corner}: {error}")
                misses += 1
        if flat_error or views_error:
            continue
        for check in ("setup", "hold"):
            if check not in flat or check not in views:
                print(f"MISS {corner} {check}: no boundary slack in {'the flat' if check not in flat else 'the views'} log")
                misses += 1
                continue
            diff = views[check] - flat[check]
            mark = "" if abs(diff) <= LIMIT_PS else "  MISS"
            misses += bool(mark)
            print(f"{corner:<7} {check:<6} {flat[check]:>9.1f} {views[check]:>9.1f} {diff:>+8.1f}{mark}")
    if misses:
        print(f"PAIR VIEWS FAIL: {misses} misses, limit {LIMIT_PS:g} ps")
        sys.exit(1)
    print(f"PAIR VIEWS PASS: the seam's worst setup and hold on the views lie within {LIMIT_PS:g} ps of flat timing")


if __name__ == "__main__":
    main()

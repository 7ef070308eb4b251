#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import FLAVOURS, NetlistError, default_lef_dir, read_kit, read_netlist

LIMIT_PCT = 35.0
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"SLVT SHARE FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Threshold flavour mix of an ASAP7 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", help="kit LEF folder (default: the asap7 platform of $FLOW_HOME)")
    arguments = parser.parse_args()

    try:
        cells = read_kit(arguments.lef_dir or default_lef_dir())
        netlist = read_netlist(arguments.netlist, cells)
    except NetlistError as error:
        fail(str(error))

    # COUNT BY FLAVOUR
    counts = Counter()
    macros = 0
    physical = 0
    for instance in netlist.instances:
        if instance.cell.kind == "macro":
            macros += 1
        elif instance.cell.kind == "physical":
            physical += 1
        elif instance.cell.flavour is None:
            line = netlist.line_of(instance.position)
            fail(f"{arguments.netlist}:{line}: {instance.cell.name} has no threshold flavour")
        else:
            counts[instance.cell.flavour] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cell in {arguments.netlist}")

    # REPORT
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"{NAMES[flavour]:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    print(f"not counted: {macros} macros, {physical} tap and filler cells")

    share = 100.0 * counts["SL"] / total
    if share > LIMIT_PCT:
        fail(f"SLVT is {share:.1f}% of {total} cells, above the limit of {LIMIT_PCT:.0f}%")
    print(f"SLVT SHARE PASS: {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()

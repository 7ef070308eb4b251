#!/usr/bin/env python3
"""Standard cell area of each floorplan band in a synthesized netlist of tower_rwc or its grade.

Registers keep their hierarchical names through synthesis, the gates do not. Each gate is given to the
unit of the first register whose input cone reaches it, registers taken in name order, and gates that
feed no register (output logic) to the unit of the port-side register that drives them, else to "top".

Each DFFHQNx1 counts as the SDFHx1 that the floorplan swaps in. Given the core, the south band's share
of the height outside the bank band is the one that puts the south and north bands at the same cell
density, with the queues in the north band and the channels left to spill and hold buffers.

    tools/band_area.py NETLIST SYNTH_STAT [CORE_WIDTH CORE_HEIGHT]
"""
import collections
import re
import sys

BANDS = {
    "south": ["u_lags", "u_code", "u_dump", "u_ports", "u_regs", "u_config", "u_frame", "u_clk_reset",
              "u_aclk_reset"],
    "channels": ["u_banks"],
    "north": ["u_pass", "u_xbar", "u_twiddle", "u_queue", "g_lane"],
}
SCAN_FLOP = ("DFFHQNx1_ASAP7_75t_L", "SDFHx1_ASAP7_75t_L", 0.3645)
BANK = (16.72, 84.0)
QUEUE = (16.72, 42.0)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def cell_areas(stat_path):
    areas = {}
    pattern = re.compile(r"^\s+(\d+)\s+(\d[\d.E+-]*)\s+(\S+)$")
    for line in open(stat_path):
        match = pattern.match(line)
        if match and int(match.group(1)) > 0:
            areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if parts[0] == "u_core":
        parts = parts[1:]
    if len(parts) < 2:
        return "top"
    return re.sub(r"\[\d+\]$", "", parts[0])


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: band_area.py NETLIST SYNTH_STAT [CORE_WIDTH CORE_HEIGHT]")
    areas = cell_areas(sys.argv[2])
    text = open(sys.argv[1]).read()
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    driver = {}
    for match in instance.finditer(text):
        master, name = match.group(1), match.group(2)
        if master not in areas:
            continue
        inputs, outputs = [], []
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            (outputs if pin in OUTPUT_PINS else inputs).append(net)
        cells[name] = (master, inputs)
        for net in outputs:
            driver[net] = name
    if not cells:
        sys.exit(f"FAIL no cell of {sys.argv[2]} found in {sys.argv[1]}")

    owner = {}
    registers = sorted(name for name, (master, _) in cells.items() if re.match(r"(DFF|SDF|fakeram)", master))
    for register in registers:
        owner[register] = unit_of(register)
    for register in registers:
        unit = owner[register]
        stack = list(cells[register][1])
        while stack:
            gate = driver.get(stack.pop())
            if gate is None or gate in owner:
                continue
            owner[gate] = unit
            stack.extend(cells[gate][1])

    unit_area = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith("fakeram"):
            continue
        unit_area[owner.get(name, "top")] += SCAN_FLOP[2] if master == SCAN_FLOP[0] else areas[master]
    band_area = collections.Counter()
    for unit, area in sorted(unit_area.items(), key=lambda item: -item[1]):
        band = next((band for band, units in BANDS.items() if unit in units), "other")
        band_area[band] += area
        print(f"unit {unit:14s} {band:9s} {area:9.1f}")
    for band in ("south", "channels", "north", "other"):
        print(f"band {band:9s} {band_area[band]:9.1f}")
    print(f"total {sum(band_area.values()):.1f}")
    if len(sys.argv) == 5:
        width, height = float(sys.argv[3]), float(sys.argv[4])
        rest = width * (height - BANK[1])
        queues = 2 * QUEUE[0] * QUEUE[1]
        south, north = band_area["south"], band_area["north"]
        share = south * (rest - queues) / (rest * (south + north))
        print(f"south share {share:.3f} (south band {share * (height - BANK[1]):.2f} um of {height - BANK[1]:.2f})")


if __name__ == "__main__":
    main()

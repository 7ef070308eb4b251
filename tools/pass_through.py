#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import FLAVOUR_SUFFIX, NetlistError, default_lef_dir, read_kit, read_netlist

REGISTERS = 2
STREAM = [("valid", 1), ("i", 10), ("q", 10), ("chip", 2), ("seg", 1), ("frame", 1)]
RESET_INPUTS = {"rst_n", "scan_mode"}
MAX_STEPS = 1000

INVERTING_GATE = re.compile(r"^(NAND|NOR|AOI|OAI)\d")
GATE = re.compile(r"^(AND|OR|AO|OA)\d")


class TraceError(Exception):
    pass


def base_name(cell):
    return FLAVOUR_SUFFIX.sub("", cell.name)


def is_flop(cell):
    return base_name(cell).startswith(("DFF", "SDF"))


def is_buffer(cell):
    return base_name(cell).startswith(("BUF", "HB"))


def is_inverter(cell):
    return base_name(cell).startswith(("INV", "CKINV"))


def single_input(instance):
    inputs = [pin for pin, direction in instance.cell.pins.items() if direction == "input"]
    if len(inputs) != 1 or not instance.pins.get(inputs[0]):
        raise TraceError(f"{instance.cell.name} {instance.name} has no single connected input")
    return instance.pins[inputs[0]][0]


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for instance in netlist.instances:
            for pin, bits in instance.pins.items():
                if instance.cell.pins[pin] == "output":
                    for bit in bits:
                        self.drivers.setdefault(self.find(bit), []).append((instance, pin))
        self.reset_only = set()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant stays the representative, so a tied net is seen as tied.
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def driver(self, bit):
        net = self.find(bit)
        if net.startswith("1'b"):
            raise TraceError(f"{bit} is tied to {net}")
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"{bit} has {len(drivers)} drivers")
        return drivers[0]

    def is_reset_only(self, bit):
        # True when the net depends on no primary input but rst_n and scan_mode. Flops are
        # followed through their data and asynchronous pins, not through clock or scan pins.
        stack = [self.find(bit)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net in self.reset_only:
                continue
            for source, pin in self.drivers.get(net, []):
                if source == "port":
                    if re.sub(r"\[\d+\]$", "", pin) not in RESET_INPUTS:
                        return False
                    continue
                if source.cell.kind != "logic":
                    return False
                for name, direction in source.cell.pins.items():
                    if direction != "input" or (is_flop(source.cell) and name in ("CLK", "SE", "SI")):
                        continue
                    stack.extend(self.find(item) for item in source.pins.get(name, []))
        self.reset_only |= seen
        return True

    def check_clock(self, flop):
        bit = flop.pins.get("CLK", [None])[0]
        if bit is None:
            raise TraceError(f"flop {flop.name} has no clock")
        inversions = 0
        for _ in range(MAX_STEPS):
            source, pin = self.driver(bit)
            if source == "port":
                if pin != "clk" or inversions % 2:
                    raise TraceError(f"flop {flop.name} is clocked from {pin} with {inversions} inversions")
                return
            if is_inverter(source.cell):
                inversions += 1
            elif not is_buffer(source.cell):
                raise TraceError(f"the clock of flop {flop.name} passes {source.cell.name} {source.name}")
            bit = single_input(source)
        raise TraceError(f"the clock of flop {flop.name} is longer than {MAX_STEPS} cells")

    def trace(self, east, west, gated):
        bit = east
        registers = 0
        inversions = 0
        gates = 0
        seen = set()
        for _ in range(MAX_STEPS):
            source, pin = self.driver(bit)
            if source == "port":
                if pin != west:
                    raise TraceError(f"{east} is traced back to input {pin}")
                return registers, inversions, gates
            if id(source) in seen:
                raise TraceError(f"{east} is traced into a loop at {source.name}")
            seen.add(id(source))
            cell = source.cell
            base = base_name(cell)
            if is_flop(cell):
                if not base.startswith(("DFFH", "SDFH", "DFFASRH")):
                    raise TraceError(f"{east} passes {cell.name} {source.name}, which is not a rising-edge flop")
                self.check_clock(source)
                registers += 1
                inversions += pin == "QN"
                if not source.pins.get("D"):
                    raise TraceError(f"flop {source.name} has no D connection")
                bit = source.pins["D"][0]
            elif is_buffer(cell):
                bit = single_input(source)
            elif is_inverter(cell):
                inversions += 1
                bit = single_input(source)
            elif gated and cell.kind == "logic" and (GATE.match(base) or INVERTING_GATE.match(base)):
                # The valid is held at 0 during the clk reset, so a gate whose other inputs come
                # from the reset alone may sit on its path.
                pins = [name for name, direction in cell.pins.items() if direction == "input"]
                inputs = [source.pins[name][0] for name in pins if source.pins.get(name)]
                data = [item for item in inputs if not self.is_reset_only(item)]
                if len(data) != 1 or len(inputs) != len(pins):
                    raise TraceError(f"{east} passes {cell.name} {source.name} with "
                                     f"{len(data)} inputs that are not from the reset")
                gates += 1
                inversions += INVERTING_GATE.match(base) is not None
                bit = data[0]
            else:
                raise TraceError(f"{east} passes {cell.name} {source.name}")
        raise TraceError(f"{east} is longer than {MAX_STEPS} cells")


def main():
    parser = argparse.ArgumentParser(description="Registers from every west input to its east output")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", help="kit LEF folder (default: the asap7 platform of $FLOW_HOME)")
    arguments = parser.parse_args()

    try:
        cells = read_kit(arguments.lef_dir or default_lef_dir())
        netlist = read_netlist(arguments.netlist, cells)
    except NetlistError as error:
        print(f"PASS THROUGH FAIL: {error}")
        sys.exit(1)
    graph = Graph(netlist)

    # TRACE EVERY SIGNAL
    misses = []
    signals = 0
    print(f"{'signal':<16} {'registers':>9} {'inversions':>10} {'reset gates':>11}")
    for name, width in STREAM:
        for index in reversed(range(width)):
            suffix = f"[{index}]" if width > 1 else ""
            west = f"west_{name}{suffix}"
            east = f"east_{name}{suffix}"
            signals += 1
            if netlist.ports.get(f"west_{name}") != "input" or netlist.ports.get(f"east_{name}") != "output" \
                    or len(netlist.bits(f"west_{name}")) != width or len(netlist.bits(f"east_{name}")) != width:
                misses.append(f"{west} or {east} is not a port of {width} bits")
                continue
            try:
                registers, inversions, gates = graph.trace(east, west, name == "valid")
            except TraceError as error:
                misses.append(str(error))
                print(f"{west:<16} {'-':>9} {'-':>10} {'-':>11}")
                continue
            print(f"{west:<16} {registers:>9} {inversions:>10} {gates:>11}")
            if registers != REGISTERS:
                misses.append(f"{west} reaches {east} through {registers} registers")
            if inversions % 2:
                misses.append(f"{west} reaches {east} inverted ({inversions} inversions)")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        count = f"{len(misses)} miss" if len(misses) == 1 else f"{len(misses)} misses"
        print(f"PASS THROUGH FAIL: {count} in {signals} signals")
        sys.exit(1)
    print(f"PASS THROUGH PASS: {signals} signals, {REGISTERS} registers each, none inverted")


if __name__ == "__main__":
    main()

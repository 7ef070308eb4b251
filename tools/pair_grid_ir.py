#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

DEFAULT_ODB = "build/tower_rwc_pair/results/asap7/tower_rwc_pair/base/6_final.odb"
DEFAULT_REPORT = "build/signoff/tower_rwc/report.json"
SUPPLY_V = 0.7
LIMIT_PCT = 0.5
NETS = ("VDD", "VSS")
PIN_LAYER = "M7"
STRAP_LAYER = "M8"

# Sheet ohms per square and ohms per cut, as the sign-off IR check sets them for ASAP7
OHMS = {"M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401}
CUTS = {"V7": ("M7", "M8"), "V8": ("M8", "M9")}

DUMP = r"""
if {[catch {
  read_db $::env(PAIR_IR_ODB)
  set block [ord::get_db_block]
  puts "DBU [$block getDbUnitsPerMicron]"
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }

    # STRAPS AND CUTS
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M7 M8 M9}} {
            puts "WIRE $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set cuts [dict create]
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer in {V7 V8}} {
            dict incr cuts $layer
          }
        }
        dict for {layer count} $cuts {
          puts "VIA $name $layer $count [join [$box getViaXY]]"
        }
      }
    }

    # SUPPLY PINS
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          puts "PIN $name [$layer getName] [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }

  # HARDENED INSTANCES
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    puts "INST [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M7"} {
          puts "SHAPE [$inst getName] [$net getName] M7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
      }
    }
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
puts "DONE"
"""


class CheckError(Exception):
    pass


def read_layout(odb):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
            env=dict(os.environ, PAIR_IR_ODB=odb), capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or errors or "DONE" not in lines:
        raise CheckError(f"openroad could not read {odb}: {(errors or [result.stderr.strip()])[0]}")

    try:
        return parse_layout(lines)
    except (ValueError, IndexError) as error:
        raise CheckError(f"cannot read the dump of {odb}: {error}")


def parse_layout(lines):
    layout = {"wires": [], "vias": [], "pins": [], "instances": {}, "shapes": []}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DBU":
            layout["dbu"] = int(fields[1])
        elif fields[0] == "WIRE":
            layout["wires"].append((fields[1], fields[2], tuple(map(int, fields[3:7]))))
        elif fields[0] == "VIA":
            layout["vias"].append((fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5])))
        elif fields[0] == "PIN":
            layout["pins"].append((fields[1], fields[2], int(fields[3]), tuple(map(int, fields[4:8]))))
        elif fields[0] == "INST":
            layout["instances"][fields[1]] = tuple(map(int, fields[2:6]))
        elif fields[0] == "SHAPE":
            layout["shapes"].append((fields[1], fields[2], fields[3], tuple(map(int, fields[4:8]))))
    return layout


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 > x1 or y0 > y1:
        return None
    return (x0, y0, x1, y1)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Network:
    def __init__(self):
        self.wires = []
        self.keys = {}
        self.places = []
        self.parent = []
        self.resistors = []

    def add_wire(self, layer, box, owner=None):
        self.wires.append({"layer": layer, "box": box, "owner": owner,
                           "horizontal": box[2] - box[0] >= box[3] - box[1]})
        return len(self.wires) - 1

    def find_wire(self, layer, x, y):
        for index, wire in enumerate(self.wires):
            if wire["layer"] == layer and inside(wire["box"], x, y):
                return index
        return None

    def node(self, index, x, y):
        wire = self.wires[index]
        box = wire["box"]
        along = x if wire["horizontal"] else y
        key = (index, along)
        if key not in self.keys:
            if wire["horizontal"]:
                place = (wire["layer"], along, (box[1] + box[3]) / 2)
            else:
                place = (wire["layer"], (box[0] + box[2]) / 2, along)
            self.keys[key] = len(self.places)
            self.places.append(place)
            self.parent.append(len(self.parent))
        return self.keys[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def along_wires(self):
        by_wire = {}
        for (index, along), node in self.keys.items():
            by_wire.setdefault(index, []).append((along, node))
        for index, points in by_wire.items():
            wire = self.wires[index]
            box = wire["box"]
            width = box[3] - box[1] if wire["horizontal"] else box[2] - box[0]
            points.sort()
            for (a, first), (b, second) in zip(points, points[1:]):
                self.resistors.append((first, second, OHMS[wire["layer"]] * (b - a) / width))


def build(layout, net, instance_amps, centre):
    network = Network()
    for wire_net, layer, box in layout["wires"]:
        if wire_net == net:
            network.add_wire(layer, box)

    # SOURCES
    # The pins on their highest layer feed the net, as in the sign-off check. Pin boxes count as
    # wires too, so that a pin without a strap under it still carries current.
    pins = [pin for pin in layout["pins"] if pin[0] == net]
    if not pins:
        raise CheckError(f"{net} has no supply pin")
    top = max(level for _, _, level, _ in pins)
    source_layer = next(layer for _, layer, level, _ in pins if level == top)
    source_boxes = [box for _, layer, level, box in pins if level == top]
    if source_layer not in OHMS:
        raise CheckError(f"{net} pins are on {source_layer}, outside the modelled layers")
    for box in source_boxes:
        if not any(wire["layer"] == source_layer and wire["box"] == box for wire in network.wires):
            network.add_wire(source_layer, box)

    # INSTANCE PIN STRAPS
    for instance, shape_net, layer, box in layout["shapes"]:
        if shape_net == net:
            network.add_wire(layer, box, owner=instance)

    # JUNCTIONS OF OVERLAPPING SHAPES
    for i, a in enumerate(network.wires):
        for j in range(i + 1, len(network.wires)):
            b = network.wires[j]
            if a["layer"] != b["layer"]:
                continue
            common = overlap(a["box"], b["box"])
            if common:
                x, y = (common[0] + common[2]) // 2, (common[1] + common[3]) // 2
                network.join(network.node(i, x, y), network.node(j, x, y))

    # CUTS
    stubs = 0
    for via_net, cut, count, x, y in layout["vias"]:
        if via_net != net or cut not in CUTS:
            continue
        lower = network.find_wire(CUTS[cut][0], x, y)
        upper = network.find_wire(CUTS[cut][1], x, y)
        if lower is None or upper is None:
            stubs += 1
            continue
        network.resistors.append((network.node(lower, x, y), network.node(upper, x, y), OHMS[cut] / count))

    # LOADS
    # Each instance draws its current at the crossings of its M7 pin straps with the pair's M8
    # straps, which are the feed points of the block's own sign-off. With centre, it draws all of
    # it on the row through its centre instead, as the OpenROAD solver does.
    loads = {}
    straps = [index for index, wire in enumerate(network.wires)
              if wire["layer"] == STRAP_LAYER and wire["owner"] is None]
    for instance, amps in instance_amps.items():
        points = []
        for index, wire in enumerate(network.wires):
            if wire["owner"] != instance or wire["layer"] != PIN_LAYER:
                continue
            box = wire["box"]
            if centre:
                bounds = layout["instances"][instance]
                middle = (bounds[1] + bounds[3]) // 2
                if box[1] <= middle <= box[3]:
                    points.append(network.node(index, (box[0] + box[2]) // 2, middle))
                continue
            for strap in straps:
                common = overlap(box, network.wires[strap]["box"])
                if common and common[0] < common[2] and common[1] < common[3]:
                    points.append(network.node(index, (common[0] + common[2]) // 2, (common[1] + common[3]) // 2))
        if not points:
            raise CheckError(f"{instance} has no {net} feed point")
        for node in points:
            loads[node] = loads.get(node, 0.0) + amps / len(points)

    network.along_wires()

    sources = set()
    for node, (layer, x, y) in enumerate(network.places):
        if layer == source_layer and any(inside(box, x, y) for box in source_boxes):
            sources.add(node)
    return network, loads, sources, stubs


def solve(network, loads, sources):
    # MERGE JUNCTIONS
    roots = sorted({network.find(node) for node in range(len(network.places))})
    number = {root: i for i, root in enumerate(roots)}
    merged = [number[network.find(node)] for node in range(len(network.places))]
    count = len(roots)
    held = {merged[node] for node in sources}
    current = np.zeros(count)
    for node, amps in loads.items():
        current[merged[node]] += amps

    # CONNECTED PARTS
    parent = list(range(count))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    edges = []
    for a, b, ohms in network.resistors:
        a, b = merged[a], merged[b]
        if a == b:
            continue
        if ohms <= 0:
            raise CheckError(f"zero resistance at {network.places[a]}")
        edges.append((a, b, 1.0 / ohms))
        parent[find(a)] = find(b)
    fed = {find(node) for node in held}
    loaded = {find(node) for node in range(count) if current[node] > 0}
    unfed = loaded - fed
    if unfed:
        stranded = sum(1 for node in range(count) if current[node] > 0 and find(node) in unfed)
        raise CheckError(f"{stranded} feed points have no path to a supply pin")
    free = [node for node in range(count) if find(node) in fed and node not in held]
    row = {node: i for i, node in enumerate(free)}

    # NODAL EQUATIONS
    # Drops are solved against the pins, which are held at zero drop.
    matrix = np.zeros((len(free), len(free)))
    for a, b, siemens in edges:
        for node, other in ((a, b), (b, a)):
            if node in row:
                matrix[row[node], row[node]] += siemens
                if other in row:
                    matrix[row[node], row[other]] -= siemens
    right = current[free]
    try:
        drop = np.linalg.solve(matrix, right)
    except np.linalg.LinAlgError as error:
        raise CheckError(f"the network cannot be solved: {error}")
    residual = np.linalg.norm(matrix @ drop - right)
    if not np.all(np.isfinite(drop)) or residual > 1e-9 * max(np.linalg.norm(right), 1e-30):
        raise CheckError(f"the solution does not hold (residual {residual:.3g} A)")

    worst = int(np.argmax(drop))
    place = None
    for node, merged_node in enumerate(merged):
        if merged_node == free[worst]:
            place = network.places[node]
            break
    return {"nodes": len(free) + len(held), "drop": float(drop[worst]), "place": place}


def block_power(report):
    try:
        with open(report) as file:
            return float(json.load(file)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no power_mw in {report}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Static drop on the pair's M7 to M9 supply grid")
    parser.add_argument("odb", nargs="?", default=DEFAULT_ODB)
    parser.add_argument("--power-mw", type=float, help=f"power of each instance (default: power_mw of {DEFAULT_REPORT})")
    parser.add_argument("--report", default=DEFAULT_REPORT, help="the block's sign-off report")
    parser.add_argument("--centre", action="store_true", help="draw each instance's current on its centre row")
    arguments = parser.parse_args()

    try:
        power_mw = arguments.power_mw if arguments.power_mw is not None else block_power(arguments.report)
        if not power_mw > 0:
            raise CheckError(f"instance power {power_mw} mW")
        layout = read_layout(arguments.odb)
        if not layout["instances"]:
            raise CheckError(f"no hardened instance in {arguments.odb}")
        amps = power_mw / 1000 / SUPPLY_V
        model = "centre row" if arguments.centre else "feed points"
        print(f"pair grid IR on {arguments.odb}")
        print(f"{len(layout['instances'])} instances at {power_mw:.2f} mW ({1000 * amps:.2f} mA), drawn at the {model}")

        results = {}
        for net in NETS:
            network, loads, sources, stubs = build(layout, net, dict.fromkeys(layout["instances"], amps), arguments.centre)
            result = solve(network, loads, sources)
            results[net] = result
            layer, x, y = result["place"]
            dbu = layout["dbu"]
            percent = 100 * result["drop"] / SUPPLY_V
            print(f"{net}: worst drop {1000 * result['drop']:.3f} mV ({percent:.3f}%) at {layer} "
                  f"({x / dbu:.3f}, {y / dbu:.3f}), {result['nodes']} nodes, {len(loads)} loads, "
                  f"{len(sources)} sources, {stubs} cuts without a strap on both sides")
    except CheckError as error:
        print(f"PAIR GRID IR FAIL: {error}")
        sys.exit(1)

    net = max(results, key=lambda name: results[name]["drop"])
    percent = 100 * results[net]["drop"] / SUPPLY_V
    if percent > LIMIT_PCT:
        print(f"PAIR GRID IR FAIL: {net} drops {percent:.3f}%, above the limit of {LIMIT_PCT}%")
        sys.exit(1)
    print(f"PAIR GRID IR PASS: worst {percent:.3f}% on {net}, limit {LIMIT_PCT}%")


if __name__ == "__main__":
    main()

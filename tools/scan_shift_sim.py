#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
SRAM_MODELS = [os.path.join(ROOT, "sim", "fakeram_256x128.sv"), os.path.join(ROOT, "sim", "fakeram_256x64.sv")]
CHAINS = 8

# Flops and latches get this clock-to-output delay in ps. Clock buffers and gates stay at zero
# delay, so every register is clocked at one instant and no flop sees its neighbour's new value.
CLOCK_TO_OUTPUT = 20


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    lengths = [0] * CHAINS
    clocks = [None] * CHAINS
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                fail(f"{path}:{number} is not a chain entry: {line.strip()}")
            chain = int(fields[0])
            lengths[chain] += 1
            clocks[chain] = fields[1]
    for chain in range(CHAINS):
        if lengths[chain] == 0:
            fail(f"{path} has no flop in chain {chain}")
    return lengths, clocks


def kit_models(kit_dir):
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        fail(f"no cell models in {kit_dir}")
    models = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            sequential = re.search(r"\baltos_(dff|latch)", body) is not None and not name.startswith("ICG")
            models[name] = ([port.strip() for port in ports.split(",") if port.strip()], directions, sequential)
    return files, models


def wrappers(netlist, models):
    # Every cell is renamed to a wrapper around the RVT model, since the kit ships models of RVT
    # cells only and the netlist mixes flavours.
    cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(\s+\S+\s*\()", re.M)
    used = sorted(set(match.group(2) for match in cell.finditer(netlist)))
    renamed = cell.sub(lambda match: f"{match.group(1)}{match.group(2)}__sim{match.group(3)}", netlist)
    lines = ["`timescale 1ps/1ps"]
    for name in used:
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)
        if base not in models:
            # Taps and fillers have no model and no pins.
            lines.append(f"module {name}__sim ();\nendmodule")
            continue
        ports, directions, sequential = models[base]
        lines.append(f"module {name}__sim ({', '.join(ports)});")
        connections = []
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
            if sequential and directions[port] == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines.append("endmodule")
    return renamed, "\n".join(lines) + "\n", used


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("design", help="stitched netlist (.v) or placed database (.odb)")
    parser.add_argument("chains", help="chain order written by scan_stitch.tcl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"), help="folder for the build")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    lengths, clocks = read_chains(arguments.chains)
    for chain in range(CHAINS):
        print(f"chain {chain}: {lengths[chain]} flops on {clocks[chain]}")
    if clocks[:7] != ["clk"] * 7 or clocks[7] != "aclk":
        fail("chains 0 to 6 must run on clk and chain 7 on aclk")

    # NETLIST
    netlist_path = arguments.design
    if netlist_path.endswith(".odb"):
        netlist_path = os.path.join(arguments.work, "stitched.v")
        script = os.path.join(arguments.work, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(f"write_verilog {netlist_path}\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4",
                                 "-db", arguments.design, "-exit", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist_path):
            print(result.stdout + result.stderr)
            fail(f"openroad could not write a netlist from {arguments.design}")
    if not os.path.exists(netlist_path):
        fail(f"{netlist_path} does not exist")

    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    model_files, models = kit_models(kit_dir)
    renamed, wrapper_text, used = wrappers(open(netlist_path).read(), models)
    wrapper_path = os.path.join(arguments.work, "cells.v")
    renamed_path = os.path.join(arguments.work, "netlist.v")
    with open(wrapper_path, "w") as stream:
        stream.write(wrapper_text)
    with open(renamed_path, "w") as stream:
        stream.write(renamed)
    print(f"{len(used)} cell types from {kit_dir}")

    # COMPILE AND RUN
    # The bench instantiates the netlist's top module, tower_rwc or its grade.
    top = re.search(r"^module\s+(\w+)", renamed, re.M)
    if top is None:
        fail(f"no module in {netlist_path}")
    image = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", f"-DRWC_TOP={top.group(1)}", "-s", "scan_shift_tb", "-o", image,
               *model_files, wrapper_path, renamed_path, *SRAM_MODELS, BENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
    if result.returncode != 0:
        print("\n".join(errors))
        fail("iverilog could not build the bench")

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as stream:
        stream.write(output)
    print(output.rstrip())
    if result.returncode != 0 or "SCAN SHIFT FAIL" in output or "SCAN SHIFT PASS" not in output.splitlines():
        fail("the flush did not pass")


if __name__ == "__main__":
    main()

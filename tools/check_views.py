#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PS = 10.0
CORNERS = ("ss", "tt", "ff")
FLOW_LISTS = {"ss": "WC_NLDM_LIB_FILES", "tt": "TC_NLDM_LIB_FILES", "ff": "BC_NLDM_LIB_FILES"}
KINDS = (("setup", "setup"), ("hold", "hold"), ("late", "late clock-to-output"), ("early", "early clock-to-output"))

# The SRAM macros have a typical view only, so a path through one is an estimate at SS and FF.
SRAM_CELLS = "fakeram_*"
DESIGN = "tower_rwc"
TYPICAL_CORNERS = ("tt",)

# The output load at which each clock-to-output table is read is its first index at or above
# the port's load in constraints/tower_rwc.sdc.
PORT_LOADS_FF = (("west_", 4.0), ("east_", 4.0), ("", 10.0))

ROUTED_TCL = r"""
suppress_msg 1212
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# CONSTANT OUTPUTS
# They are read ahead of the constraints, whose case analysis holds more pins in one mode only.
foreach port [all_outputs] {
  puts "OUTPUT [get_full_name $port] [sta::pin_sim_logic_value [sta::get_port_pin $port]]"
}

source constraints/views.sdc
puts "INPUT_TRANSITION $view_input_transition"

# LOADS AND BUDGETS
set arcs {}
set measure [open $::env(ARCS)]
while {[gets $measure line] >= 0} {
  lappend arcs $line
}
close $measure
foreach arc $arcs {
  lassign $arc port kind clock edge load
  if {$kind eq "output"} {
    set_load $load [get_ports $port]
  }
}

# The loads go in ahead of the SPEF, because a load set after it is timed wrongly.
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# PORT PATHS
# Every path starts at the port or ends at it with a zero external delay on its own clock, so
# the launch and capture edges are both at zero for hold and one period apart for setup.
proc through_sram {path_end} {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [string match $::env(SRAM_CELLS) [[[$pin instance] liberty_cell] name]]} {
      return 1
    }
  }
  return 0
}

proc print_arc {port kind clock edge value sram} {
  if {$value eq ""} {
    puts "ROUTED $port $kind $clock $edge none 0"
  } else {
    puts "ROUTED $port $kind $clock $edge [format %.3f [expr {$value * 1e12}]] $sram"
  }
}

# Setup and hold carry the block's derates. Clock-to-output is nominal, because a top derates it.
set checks_first [concat [lsearch -all -inline -exact -not -index 1 $arcs output] \
                          [lsearch -all -inline -exact -index 1 $arcs output]]
foreach arc $checks_first {
  lassign $arc port kind clock edge load
  set pin [get_ports $port]
  if {$kind eq "output" && ![info exists nominal]} {
    unset_timing_derate
    set nominal 1
  }
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock $pin
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set worst ""
    set sram 0
    foreach path_end [find_timing_paths -${edge}_from $pin -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        continue
      }
      if {[$path_end target_clk] ne [get_clocks $clock]} {
        continue
      }
      set data [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {$kind eq "setup"} {
        set value [expr {$data - $latency + $margin}]
      } else {
        set value [expr {$latency - $data + $margin}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set sram [through_sram $path_end]
      }
    }
    print_arc $port $kind $clock $edge $worst $sram
  } else {
    set_output_delay 0 -clock $clock $pin
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $pin -path_delay $side] 0]
      if {$path_end in {"" NULL} || ![$path_end is_output_delay]} {
        print_arc $port ${kind}_$side $clock $edge "" 0
      } else {
        print_arc $port ${kind}_$side $clock $edge [$path_end data_arrival_time] [through_sram $path_end]
      }
    }
  }
}
puts "ROUTED_DONE"
"""


class LibertyError(Exception):
    pass


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def groups(text, start, end):
    """Yield (kind, name, body start, body end) of each group at the top level of text[start:end]."""
    pattern = re.compile(r'([A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise LibertyError(f"unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]+)"?\s*;', text)
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(r'\b' + name + r'\s*\(\s*"([^"]*)"\s*\)', text)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def port_load(port):
    for prefix, load in PORT_LOADS_FF:
        if port.startswith(prefix):
            return load
    raise LibertyError(f"no load for {port}")


def read_view(path):
    """The cell's name, its setup, hold and clock-to-output values in ps, and its constant outputs."""
    with open(path) as handle:
        text = handle.read()
    if attribute(text, "time_unit") != "1ps" or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        raise LibertyError("the view is not in ps and fF")
    cells = [group for group in groups(text, 0, len(text)) if group[0] == "library"]
    if len(cells) != 1:
        raise LibertyError("no library group")
    _, _, library_start, library_end = cells[0]
    cells = [group for group in groups(text, library_start, library_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the view")
    _, cell_name, cell_start, cell_end = cells[0]

    pins = []
    for kind, name, start, end in groups(text, cell_start, cell_end):
        if kind == "pin":
            pins.append((name, start, end))
        elif kind == "bus":
            pins.extend((pin, pin_start, pin_end) for inner, pin, pin_start, pin_end
                        in groups(text, start, end) if inner == "pin")

    arcs = []
    constants = {}
    for port, start, end in pins:
        inner = list(groups(text, start, end))
        # The pin's own attributes are those ahead of its first group.
        own = text[start:inner[0][2] if inner else end]
        function = attribute(own, "function")
        if function is not None:
            if function not in ("0", "1") or attribute(own, "direction") != "output":
                raise LibertyError(f"{port} has the function {function}, and only constant outputs may have one")
            constants[port] = function
        for kind, _, timing_start, timing_end in inner:
            if kind != "timing":
                continue
            if function is not None:
                raise LibertyError(f"{port} is constant {function} and has a timing arc")
            timing = text[timing_start:timing_end]
            timing_type = attribute(timing, "timing_type")
            clock = attribute(timing, "related_pin")
            tables = {name: (timing[table_start:table_end]) for name, _, table_start, table_end
                      in groups(timing, 0, len(timing))}
            if timing_type in ("setup_rising", "hold_rising"):
                check = timing_type.split("_")[0]
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        values = numbers(tables[table], "values")
                        if values is None or len(values) != 1:
                            raise LibertyError(f"{port} {check} {edge} is not a scalar")
                        arcs.append((port, check, clock, edge, None, values[0]))
            elif timing_type == "rising_edge":
                load = port_load(port)
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table not in tables:
                        raise LibertyError(f"{port} has no {table}")
                    index = numbers(tables[table], "index_1")
                    values = numbers(tables[table], "values")
                    if not index or not values or len(index) != len(values):
                        raise LibertyError(f"{port} {table} is not a table over load")
                    column = next((i for i, value in enumerate(index) if value >= load), None)
                    if column is None:
                        raise LibertyError(f"{port} {table} ends below {load} fF")
                    arcs.append((port, "output", clock, edge, index[column], values[column]))
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise LibertyError(f"{port} has an arc of type {timing_type}, which the check does not know")
    if not arcs:
        raise LibertyError("no port arcs")
    return cell_name, arcs, constants


def flow_libraries(corner):
    """The corner's cell and SRAM Liberty files as the flow's configuration lists them."""
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, and no libraries were given")
    names = (FLOW_LISTS[corner], "ADDITIONAL_LIBS")
    run = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
                          f"DESIGN_CONFIG=flow/{DESIGN}/config.mk", f"WORK_HOME=build/{DESIGN}"] + [f"print-{name}" for name in names],
                         capture_output=True, text=True)
    files = []
    for name in names:
        match = re.search(rf"^{name}: (.*)$", run.stdout, re.MULTILINE)
        if run.returncode != 0 or not match or not match.group(1).split():
            fail(f"the flow gives no {name}")
        files.extend(match.group(1).split())
    return files


def measure(corner, arcs, arguments, work):
    arcs_file = os.path.join(work, f"arcs_{corner}.txt")
    with open(arcs_file, "w") as handle:
        for port, kind, clock, edge, load in sorted(arcs, key=str):
            handle.write(f"{{{port}}} {kind} {clock} {edge} {load if load is not None else '-'}\n")
    script = os.path.join(work, "routed.tcl")
    with open(script, "w") as handle:
        handle.write(ROUTED_TCL)
    libs = os.environ.get(f"{corner.upper()}_LIB_FILES", "").split() or flow_libraries(corner)
    environment = dict(os.environ, DESIGN=DESIGN, LIB_FILES=" ".join(libs), NETLIST=arguments.netlist,
                       SPEF=arguments.spef, ARCS=arcs_file, SRAM_CELLS=SRAM_CELLS)
    log = os.path.join(work, f"routed_{corner}.log")
    with open(log, "w") as handle:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                              "-exit", script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                             timeout=arguments.timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if run.returncode != 0 or "ROUTED_DONE" not in lines:
        print("\n".join(lines[-20:]))
        fail(f"the {corner} timing session did not finish (log {log})")
    routed = {}
    outputs = {}
    transition = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["INPUT_TRANSITION"]:
            transition = fields[1]
        elif fields[:1] == ["OUTPUT"]:
            outputs[fields[1]] = fields[2]
        elif fields[:1] == ["ROUTED"]:
            _, port, kind, clock, edge, value, sram = fields
            routed[(port, kind, clock, edge)] = (None if value == "none" else float(value), sram == "1")
    return transition, routed, outputs


def main():
    parser = argparse.ArgumentParser(description="Liberty views against the routed block's timing")
    parser.add_argument("--views", required=True, help="folder with DESIGN_CORNER.lib and DESIGN_CORNER_early.lib")
    parser.add_argument("--design", default="tower_rwc", help="block, tower_rwc or tower_rwc_l64")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--lib", action="append", default=[], metavar="VIEW=FILE",
                        help="a view to check in place of the one in --views, for example ss=FILE or ss_early=FILE")
    parser.add_argument("--work", help="folder for the arc lists and logs (default: a temporary one)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    global DESIGN
    DESIGN = arguments.design

    for path in (arguments.netlist, arguments.spef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    replaced = dict(item.split("=", 1) for item in arguments.lib)
    work = arguments.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(work, exist_ok=True)

    summary = []
    misses = 0
    for corner in arguments.corners.split(","):
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")

        # VIEWS
        # A top reads the late view for setup and late clock-to-output and the early one for hold
        # and early clock-to-output. A top that reads one view a corner takes the late one alone,
        # so both carry setup and hold.
        views = {}
        for side, name in (("late", corner), ("early", f"{corner}_early")):
            view = replaced.get(name, os.path.join(arguments.views, f"{DESIGN}_{name}.lib"))
            if not os.path.isfile(view):
                fail(f"no view {view}")
            try:
                cell, arcs, constants = read_view(view)
            except (LibertyError, ValueError) as error:
                fail(f"{view}: {error}")
            if cell != DESIGN:
                fail(f"{view}: the cell is {cell}, not {DESIGN}")
            views[side] = (view, arcs, constants)

        wanted = {(port, kind, clock, edge, load) for view in views.values() for port, kind, clock, edge, load, _ in view[1]}
        transition, routed, outputs = measure(corner, wanted, arguments, work)

        # ARCS
        rows = []
        for side, (view, arcs, _) in views.items():
            for port, check, clock, edge, load, value in arcs:
                if check == "output":
                    kind, key, where = side, f"output_{'max' if side == 'late' else 'min'}", f"{load:g} fF"
                else:
                    kind, key, where = check, check, f"{transition} ps"
                routed_value, sram = routed.get((port, key, clock, edge), (None, False))
                if routed_value is None:
                    fail(f"{corner}: no routed path for {port} {kind} {edge} {clock}")
                estimate = sram and corner not in TYPICAL_CORNERS
                rows.append((port, os.path.basename(view), kind, clock, edge, where, value, routed_value,
                             value - routed_value, estimate))

        # CONSTANT OUTPUTS
        # An output is either a constant of the routed block, with that function in both views,
        # or has clock-to-output arcs in both.
        faults = []
        for port, value in sorted(outputs.items()):
            held = value in ("0", "1")
            for view, arcs, constants in views.values():
                name = os.path.basename(view)
                timed = any(arc[0] == port and arc[1] == "output" for arc in arcs)
                if held and constants.get(port) != value:
                    faults.append(f"{port} output: {name} does not hold it at {value}")
                elif not held and port in constants:
                    faults.append(f"{port} output: {name} holds it at {constants[port]}, but the routed block drives it")
                elif not held and not timed:
                    faults.append(f"{port} output: {name} has no clock-to-output arc")
        constant_ports = [port for port, value in sorted(outputs.items()) if value in ("0", "1")]

        # REPORT
        over = [row for row in rows if abs(row[8]) > LIMIT_PS]
        count = len(over) + len(faults)
        misses += count
        estimates = sum(1 for row in rows if row[9])
        print(f"{corner.upper()}: {len(rows)} arcs of {', '.join(os.path.basename(view[0]) for view in views.values())}, "
              f"input transition {transition} ps, {count} misses")
        print(f"  {'kind':<22} {'arcs':>5} {'over':>5} {'worst ps':>9}  arc")
        worst = {}
        for kind, name in KINDS:
            kind_rows = [row for row in rows if row[2] == kind]
            if not kind_rows:
                fail(f"{corner}: no {name} arcs")
            row = max(kind_rows, key=lambda row: abs(row[8]))
            worst[kind] = row
            mark = " (estimate)" if row[9] else ""
            print(f"  {name:<22} {len(kind_rows):>5} {sum(1 for other in kind_rows if abs(other[8]) > LIMIT_PS):>5} "
                  f"{row[8]:>+9.1f}  {row[0]} {row[4]} {row[3]} at {row[5]} in {row[1]}: lib {row[6]:.1f}, "
                  f"routed {row[7]:.1f}{mark}")
        print(f"  constant outputs: {', '.join(f'{port} = {outputs[port]}' for port in constant_ports) or 'none'}")
        if corner not in TYPICAL_CORNERS:
            print(f"  estimates: {estimates} arcs pass an SRAM, whose view is typical only")
        for row in sorted(over, key=lambda row: -abs(row[8])):
            print(f"  MISS {row[0]} {row[2]} {row[4]} {row[3]} in {row[1]}: lib {row[6]:.1f} ps, routed {row[7]:.1f} ps, "
                  f"diff {row[8]:+.1f} ps{' (estimate)' if row[9] else ''}")
        for fault in faults:
            print(f"  MISS {fault}")
        with open(os.path.join(work, f"check_views_{corner}.txt"), "w") as handle:
            handle.write("port,view,kind,clock,edge,at,lib_ps,routed_ps,diff_ps,estimate,miss\n")
            for row in rows:
                handle.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]},{row[5]},{row[6]:.2f},{row[7]:.2f},"
                             f"{row[8]:.2f},{int(row[9])},{int(abs(row[8]) > LIMIT_PS)}\n")
        summary.append((corner, worst))

    print(f"worst of each kind, view minus routed block, limit {LIMIT_PS:g} ps:")
    print(f"  {'corner':<7}" + "".join(f" {name:>22}" for _, name in KINDS))
    for corner, worst in summary:
        cells = [f"{worst[kind][8]:+.1f}{' est' if worst[kind][9] else ''}" for kind, _ in KINDS]
        print(f"  {corner.upper():<7}" + "".join(f" {cell:>22}" for cell in cells))
    if misses:
        fail(f"{misses} misses")
    print("VIEWS PASS")


if __name__ == "__main__":
    main()

source [file join [file dirname [info script]] script_inputs.tcl]

# INPUTS
# With BLOCK_VIEW set, each instance is the block's late and early timing model instead of its
# netlist and SPEF.
set corner [require CORNER]
set block_view [optional BLOCK_VIEW ""]
if {$block_view eq ""} {
  set block_netlist [require_file [require BLOCK_NETLIST]]
  set block_spef [require_file [require BLOCK_SPEF]]
} else {
  require_file $block_view
  set block_view_early [require_file [regsub {\.lib$} $block_view _early.lib]]
}
set pair_netlist [require_file [require PAIR_NETLIST]]
set pair_spef [optional PAIR_SPEF ""]
set constraints [optional PAIR_SDC "constraints/func.sdc constraints/tower_rwc_pair.sdc"]
set sides [optional SIDES "max min"]
set path_count [optional PATH_COUNT 5]
foreach file $constraints {
  require_file $file
}
if {$pair_spef ne ""} {
  require_file $pair_spef
}

# DESIGN
suppress_msg 1212
foreach file [require LIB_FILES] {
  read_liberty $file
}
if {$block_view eq ""} {
  read_verilog $block_netlist
} else {
  read_liberty -max $block_view
  read_liberty -min $block_view_early
}
read_verilog $pair_netlist
link_design [optional PAIR_DESIGN tower_rwc_pair]
foreach instance {u_rwc0 u_rwc1} {
  if {[get_cells $instance] eq ""} {
    puts "FAIL the pair has no instance $instance"
    exit 2
  }
}

# PARASITICS AND CONSTRAINTS
# The port budgets are measured on the built trees, so the parasitics go in first. The SDC then
# sets the port loads, and the SPEF is read again because a load set after it is timed wrongly.
proc read_parasitics {} {
  global block_view block_spef pair_spef
  if {$block_view eq ""} {
    read_spef -path u_rwc0 $block_spef
    read_spef -path u_rwc1 $block_spef
  }
  if {$pair_spef ne ""} {
    read_spef $pair_spef
  }
}
read_parasitics
set ::clock_tree_built 1
foreach file $constraints {
  source $file
}
set_propagated_clock [all_clocks]
read_parasitics
puts "pair timing at $corner: [llength [get_cells -hierarchical *]] cells, constraints $constraints"
if {$pair_spef eq ""} {
  puts "note: no SPEF for the pair's own nets, which are timed as ideal wires"
}

# CHECKS
set failures 0
set boundary [get_pins {u_rwc1/west_*}]
set stream_width [llength [get_pins {u_rwc0/east_*}]]
if {[llength $boundary] == 0 || [llength $boundary] != $stream_width} {
  puts "FAIL [llength $boundary] pins on the west side of u_rwc1 against $stream_width on the east side of u_rwc0"
  exit 1
}
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]

  # WHOLE PAIR
  # The pair's own port budgets count from the registers inside the instances, which a model
  # does not show, so with the views only the boundary is judged.
  report_checks -path_delay $side -group_path_count $path_count -format end
  set worst [worst_slack -$side]
  if {$block_view ne ""} {
    puts "note: $check $corner pair not judged on the views, worst slack [format %.1f $worst] ps"
  } elseif {![string is double -strict $worst]} {
    puts "FAIL $check $corner pair: no worst slack"
    incr failures
  } elseif {$worst < 0} {
    puts "FAIL $check $corner pair: worst slack [format %.1f $worst] ps"
    incr failures
  } else {
    puts "PASS $check $corner pair: worst slack [format %.1f $worst] ps"
  }

  # ACROSS THE BOUNDARY
  # Every path through the west pins of u_rwc1 must start at an east port register of u_rwc0.
  set crossing [find_timing_paths -through $boundary -path_delay $side \
                  -group_path_count 1000 -endpoint_path_count 1]
  set endpoints 0
  set boundary_slack ""
  foreach path_end $crossing {
    if {[$path_end is_unconstrained]} {
      continue
    }
    incr endpoints
    set start [get_full_name [get_property $path_end startpoint]]
    if {![string match u_rwc0/* $start]} {
      puts "FAIL $check $corner boundary: a path from $start, not from u_rwc0"
      incr failures
    }
    set slack [$path_end slack]
    if {$boundary_slack eq "" || $slack < $boundary_slack} {
      set boundary_slack $slack
    }
  }
  if {$endpoints < $stream_width} {
    puts "FAIL $check $corner boundary: $endpoints constrained endpoints through u_rwc1/west_*, expected $stream_width or more"
    incr failures
    continue
  }
  report_checks -through $boundary -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -fields {slew cap} -digits 1
  if {$boundary_slack < 0} {
    puts "FAIL $check $corner boundary: worst slack [ps $boundary_slack] ps over $endpoints endpoints"
    incr failures
  } else {
    puts "PASS $check $corner boundary: worst slack [ps $boundary_slack] ps over $endpoints endpoints"
  }
}

if {$failures} {
  puts "PAIR TIMING FAIL at $corner: $failures"
  exit 1
}
puts "PAIR TIMING PASS at $corner"

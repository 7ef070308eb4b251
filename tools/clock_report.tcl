proc fail {message} {
  puts "FAIL $message"
  set ::failures [expr {$::failures + 1}]
}

proc format_ps {value} {
  return [format %.1f $value]
}

# LIBRARIES AND DATABASE
set failures 0
set register_values {}
set macro_values {}
set clock_mean {}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL no database (set ODB to a database after the clock tree)"
  exit 2
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [glob $platform/lib/NLDM/*_${corner}_nldm_*.lib*] {
  if {[regexp {(RVT|LVT|SLVT)} $file] && ![regexp {SRAM} $file]} {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/func.sdc
source constraints/tower_rwc.sdc
set_propagated_clock [all_clocks]

# A routed database is read with its extracted parasitics, anything earlier with estimates.
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL no parasitics at $::env(SPEF)"
    exit 2
  }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The targets are nominal arrivals, so the OCV derates come off before anything is read.
unset_timing_derate

# ARRIVALS
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}]]
}

set clocks {clk aclk}
set register_arrival {}
foreach clock $clocks {
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$clock register $name has no clock arrival"
      continue
    }
    dict set register_arrival $name $time
    lappend values $time
  }
  if {[llength $values] == 0} {
    fail "$clock reaches no register"
    continue
  }
  dict set register_values $clock $values
}

# Macros are timed apart from the registers, and each one belongs to the clock whose port its clock net
# traces back to.
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [set clock [clock_port $net]] eq ""} {
    fail "macro [$inst getName] has no clock"
    continue
  }
  set time [arrival [get_pins [$inst getName]/clk]]
  if {$time eq ""} {
    fail "macro [$inst getName] has no clock arrival"
    continue
  }
  dict lappend macro_values $clock $time
  lappend macro_rows [list [$inst getName] $clock $time]
}

# CLOCK SUMMARY
set insertion_limit 350.0
set skew_limit 80.0
puts [format "%-10s %9s %9s %9s %9s %9s %9s" clock sinks min max mean insertion skew]
set together {}
foreach clock $clocks {
  if {![dict exists $register_values $clock]} {
    continue
  }
  set values [dict get $register_values $clock]
  lassign [summary $values] minimum maximum mean
  dict set clock_mean $clock $mean
  puts [format "%-10s %9d %9.1f %9.1f %9.1f" "$clock regs" [llength $values] $minimum $maximum $mean]

  if {[dict exists $macro_values $clock]} {
    set macros [dict get $macro_values $clock]
    lassign [summary $macros] macro_minimum macro_maximum macro_mean
    puts [format "%-10s %9d %9.1f %9.1f %9.1f" "$clock macros" [llength $macros] $macro_minimum $macro_maximum $macro_mean]
    lappend values {*}$macros
  }

  lassign [summary $values] minimum maximum mean
  set skew [expr {$maximum - $minimum}]
  puts [format "%-10s %9d %9.1f %9.1f %9s %9.1f %9.1f" "$clock all" [llength $values] $minimum $maximum "" $maximum $skew]
  if {$maximum > $insertion_limit} {
    fail "$clock insertion [format_ps $maximum] ps is over $insertion_limit ps"
  }
  if {$skew > $skew_limit} {
    fail "$clock skew [format_ps $skew] ps is over $skew_limit ps"
  }
  lappend together {*}$values
}

# The domains exchange single-cycle paths both ways, so the two trees are held to one skew target together.
if {[llength $together] > 0} {
  lassign [summary $together] minimum maximum mean
  set skew [expr {$maximum - $minimum}]
  puts [format "%-10s %9d %9.1f %9.1f %9s %9s %9.1f" "both" [llength $together] $minimum $maximum "" "" $skew]
  if {$skew > $skew_limit} {
    fail "clk and aclk together skew [format_ps $skew] ps, over $skew_limit ps"
  }
}

puts ""
puts [format "%-28s %-6s %9s" macro clock arrival]
foreach row $macro_rows {
  lassign $row name clock time
  puts [format "%-28s %-6s %9.1f" $name $clock $time]
}

# PORT REGISTERS
# A port register is found through the buffers that repair put between it and its pin, and through
# the inverter on its QN output. An input may also pass one gate, such as the reset term of west_valid.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc registers_from_input {net {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::register_arrival [$inst getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_from_input [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc register_to_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::register_arrival [$inst getName]]} {
      return [$inst getName]
    }
    if {[is_buffer $inst]} {
      return [register_to_output [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set port_times {}
set order_misses 0
set pairs 0
foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
  lassign $bterm west_name west_term
  if {![string match west_* $west_name]} {
    continue
  }
  set east_name [regsub {^west_} $west_name east_]
  set east_term [$block findBTerm $east_name]
  set west_registers [registers_from_input [$west_term getNet]]
  set east_register ""
  if {$east_term ne "NULL"} {
    set east_register [register_to_output [$east_term getNet]]
  }
  if {[llength $west_registers] == 0 || $east_register eq ""} {
    fail "no port register pair found for $west_name and $east_name"
    continue
  }
  set east_time [dict get $register_arrival $east_register]
  lappend port_times $east_time
  foreach register $west_registers {
    set west_time [dict get $register_arrival $register]
    lappend port_times $west_time
    incr pairs
    if {$west_time > $east_time} {
      incr order_misses
      fail "$west_name register arrives [format_ps [expr {$west_time - $east_time}]] ps after its $east_name register"
    }
  }
}

puts ""
set spread_limit 30.0
if {[llength $port_times] > 0} {
  lassign [summary $port_times] minimum maximum mean
  set spread [expr {$maximum - $minimum}]
  puts [format "west and east port registers: %d pairs, %.1f to %.1f ps, spread %.1f ps, %d west later than east" \
    $pairs $minimum $maximum $spread $order_misses]
  if {$spread > $spread_limit} {
    fail "west and east port register spread [format_ps $spread] ps is over $spread_limit ps"
  }
}

set north_registers {}
foreach bterm [$block getBTerms] {
  if {[string match north_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set register [register_to_output [$bterm getNet]]
    if {$register eq ""} {
      fail "no port register found for [$bterm getName]"
      continue
    }
    lappend north_registers $register
  }
}
set north_registers [lsort -unique $north_registers]
if {[llength $north_registers] > 0 && [dict exists $clock_mean clk]} {
  set mean [dict get $clock_mean clk]
  set north_times [lmap register $north_registers {dict get $register_arrival $register}]
  lassign [summary $north_times] minimum maximum north_mean
  set late 0
  foreach register $north_registers time $north_times {
    if {$time > $mean} {
      incr late
    }
  }
  puts [format "north port registers: %d, %.1f to %.1f ps against the clk mean of %.1f ps, %d later" \
    [llength $north_registers] $minimum $maximum $mean $late]
  if {$late > 0} {
    fail "$late north port registers arrive after the clk mean, the latest by [format_ps [expr {$maximum - $mean}]] ps"
  }
}

puts ""
if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: all targets met"
exit 0

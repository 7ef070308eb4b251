proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
  return $::env($name)
}

# A copy of the written model under another library name, with each constant output given its
# function, each setup and hold table moved by its check shift and, where shifts are given, each
# clock-to-output table moved by its shift in ps.
proc copy_model {source target library constants shifts check_shifts} {
  set input [open $source]
  set output [open $target w]
  set pin ""
  set clock ""
  set type ""
  set table ""
  set done {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(\w*\) \{} $line -> table

    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[llength $shifts] && $type eq "rising_edge" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set key [list $pin $clock [string range $table 5 end]]
      if {![dict exists $shifts $key]} {
        puts "FAIL no early arrival for $key"
        exit 1
      }
      set shift [dict get $shifts $key]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
      dict set done $key 1
    } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}
              && [regexp {^\s*values\(} $line]} {
      set key [list $pin $clock [string range $table 0 3] [regsub {_rising$} $type ""]]
      if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        puts "FAIL a constraint table of $key spans several lines"
        exit 1
      }
      if {![dict exists $check_shifts $key]} {
        puts "FAIL no derated check for $key"
        exit 1
      }
      set shift [dict get $check_shifts $key]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    }
    puts $output $line

    if {$pin ne "" && [dict exists $constants $pin] && [regexp {^\s*direction : output;} $line]} {
      puts $output "      function : \"[dict get $constants $pin]\";"
      dict set done $pin 1
    }
  }
  close $input
  close $output
  foreach key [concat [dict keys $constants] [dict keys $shifts]] {
    if {![dict exists $done $key]} {
      puts "FAIL $key is not in the written model"
      exit 1
    }
  }
}

# The worst setup and hold value of every input, clock and data edge, in seconds, as the model
# gives them: data arrival less the clock's latency for setup, the other way round for hold.
proc check_values {} {
  set values {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach kind {setup hold} {
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {[$path_end is_output_delay] || [$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} {
            continue
          }
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          if {$kind eq "setup"} {
            set value [expr {$data - $latency + [$path_end margin]}]
          } else {
            set value [expr {$latency - $data + [$path_end margin]}]
          }
          set key [list [get_full_name $port] [get_name [$path_end target_clk]] $edge $kind]
          if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
          }
        }
      }
    }
  }
  return $values
}

# LIBRARIES AND DATABASE
set odb [require ODB]
set views [require VIEWS]
set view [require VIEW]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tower_rwc"}]
suppress_message STA 1212
foreach file [require LIB_FILES] {
  read_liberty $file
}
read_db $odb
set block [ord::get_db_block]

if {$view eq "layout"} {

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # NETLIST
  # Taps, fillers and decaps have no signal pin, so they stay out of the hand-off netlist.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v

  # PARASITICS
  # PARASITICS=placement is for databases that are not routed yet, and its SPEF is an estimate.
  file delete $views/$design.spef
  set parasitics extract
  if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
  }
  if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require RCX_RULES]
    write_spef $views/$design.spef
    # The extractor leaves a capacitance summary in the working folder.
    file delete $design.totCap
  } elseif {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $views/$design.spef
  } else {
    puts "FAIL PARASITICS must be extract or placement, not $parasitics"
    exit 2
  }

  # PIN ORDER
  # The offset runs along the pin's edge from the die's south-west corner to the pin's centre.
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      puts "FAIL [$bterm getName] has [llength $pins] pins, expected one shape"
      exit 1
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set offset $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set offset $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set offset $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set offset $x
    } else {
      puts "FAIL [$bterm getName] is not on the die edge"
      exit 1
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $offset [$bterm getName] [[$box getTechLayer] getName] $direction]
  }
  set csv [open $views/${design}_pins.csv w]
  puts $csv "name,edge,layer,offset_um,direction"
  foreach row [lsort -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
    lassign $row edge offset name layer direction
    puts $csv "$name,$edge,$layer,[format %.3f [ord::dbu_to_microns $offset]],$direction"
  }
  close $csv
  puts "pins: [llength $rows] signal ports"

} elseif {$view in {func shift}} {

  # CONSTRAINTS
  # The mode's constraints with the port budgets resolved against the built tree, so that each
  # budget names the register it counts from and the file needs no script of ours.
  read_spef $views/$design.spef
  set ::clock_tree_built 1
  source constraints/$view.sdc
  source constraints/tower_rwc.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$view.sdc

} elseif {$view in {ss tt ff}} {

  # CONSTANT OUTPUTS
  # Tie cells hold some outputs at one value. They are found before the constraints, whose case
  # analysis would add the constants of the functional mode alone.
  set constants {}
  foreach port [all_outputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      dict set constants [get_full_name $port] $value
    }
  }
  puts "constant outputs: $constants"

  # LATE MODEL
  # One corner per session: with several loaded, every model takes the slow clock-to-output.
  # The loads are set ahead of the SPEF, because a load set after it is timed wrongly.
  source constraints/views.sdc
  read_spef $views/$design.spef
  set_propagated_clock [all_clocks]
  set written $views/${design}_${view}_written.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $written

  # CHECKS WITH THE BLOCK'S DERATES
  # write_timing_model leaves the derates out, and a top derates only the delay arcs of a model, so
  # setup and hold would miss the block's own OCV on its clock tree and input paths (13 ps of setup
  # and 25 ps of hold across the pair's seam at SS, against flat timing). Each check moves by its
  # derated minus its nominal value.
  set derated [check_values]
  unset_timing_derate
  set nominal [check_values]
  set check_shifts {}
  dict for {key value} $derated {
    if {![dict exists $nominal $key]} {
      puts "FAIL no nominal check for $key"
      exit 1
    }
    dict set check_shifts $key [expr {($value - [dict get $nominal $key]) * 1e12}]
  }
  puts "derated checks: [dict size $check_shifts]"

  # EARLY CLOCK-TO-OUTPUT
  # write_timing_model takes every clock-to-output table from the late arrival. The early model
  # moves each table by the early minus the late arrival at the port's own load, timed as the
  # model is, without derates.
  set shifts {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $constants $name]} {
      continue
    }
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        set arrivals {}
        foreach side {min max} {
          set path_end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
          if {$path_end ne ""} {
            lappend arrivals [$path_end data_arrival_time]
          }
        }
        if {[llength $arrivals] == 2} {
          lassign $arrivals early late
          dict set shifts [list $name [get_name $clock] $edge] [expr {($early - $late) * 1e12}]
        }
      }
    }
  }
  puts "early clock-to-output: [dict size $shifts] arcs"

  # MODELS
  copy_model $written $views/${design}_$view.lib ${design}_$view $constants {} $check_shifts
  copy_model $written $views/${design}_${view}_early.lib ${design}_${view}_early $constants $shifts $check_shifts
  file delete $written

} else {
  puts "FAIL VIEW must be layout, func, shift, ss, tt or ff, not $view"
  exit 2
}

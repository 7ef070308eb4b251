proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
  return $::env($name)
}

# LIBRARIES AND DATABASE
set odb [require ODB]
set views [require VIEWS]
set view [require VIEW]
set design tower_rwc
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
  read_spef $views/$design.spef

  # CONSTRAINTS
  # The hand-off SDC is the functional mode with its port budgets resolved against the built tree.
  set ::clock_tree_built 1
  source constraints/func.sdc
  source constraints/tower_rwc.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/$design.sdc

  # PIN ORDER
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
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set position $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set position $x
    } else {
      puts "FAIL [$bterm getName] is not on the die edge"
      exit 1
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $position [$bterm getName] $direction [[$box getTechLayer] getName] \
      [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
  }
  set csv [open $views/${design}_pins.csv w]
  puts $csv "name,direction,edge,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
    lassign $row edge position name direction layer x y
    puts $csv "$name,$direction,$edge,$layer,$x,$y"
  }
  close $csv
  puts "pins: [llength $rows] signal ports"

} elseif {$view in {ss tt ff}} {

  # TIMING MODEL
  # One corner per session: with several loaded, every model takes the slow clock-to-output.
  # The loads are set ahead of the SPEF, because a load set after it is timed wrongly.
  source constraints/views.sdc
  read_spef $views/$design.spef
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

} else {
  puts "FAIL VIEW must be layout, ss, tt or ff, not $view"
  exit 2
}

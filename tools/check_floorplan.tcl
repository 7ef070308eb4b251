set misses {}

proc miss {message} {
  global misses
  lappend misses $message
  puts "MISS: $message"
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The output pin of a buffer or inverter, or "" for any other cell.
proc through_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

# The input port behind a pin, through buffers, inverters and clock gates.
proc source_port {net} {
  global port_of_net
  set start [$net getName]
  if {[info exists port_of_net($start)]} {
    return $port_of_net($start)
  }
  set port_of_net($start) ""
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port_of_net($start) [$bterm getName]
        return $port_of_net($start)
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[through_output $inst] ne ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan output ports that a net reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[set output [through_output $inst]] ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y RESULTS_DIR} {
  if {![info exists ::env($name)]} {
    puts "MISS: the flow setting $name is not in the environment"
    exit 1
  }
}

# DATABASE
# The placed database of the run, unless openroad was started with -db or PLACED_ODB names another.
if {[ord::get_db_block] eq "NULL"} {
  set placed_file [file join $::env(RESULTS_DIR) 3_place.odb]
  if {[info exists ::env(PLACED_ODB)]} {
    set placed_file $::env(PLACED_ODB)
  }
  if {![file exists $placed_file]} {
    puts "MISS: $placed_file is missing"
    exit 1
  }
  read_db $placed_file
}
set block [ord::get_db_block]
set tolerance [ord::microns_to_dbu 0.5]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($core_height) / $core_width}]
puts "core [microns $core_width] x [microns $core_height] um, height / width [format %.3f $aspect]"
if {abs($aspect - 2.0) > 0.1} {
  miss "core height / width is [format %.3f $aspect], not 2 +/- 0.1"
}

# TRACK GRID
# Abutted instances see the same tracks only if the die is a whole number of 1.728 um wide (the
# least common multiple of the site and the M1 to M7 vertical pitches) and of 8.64 um tall.
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
puts "die [microns $die_width] x [microns $die_height] um"
foreach {size name step} [list $die_width width 1.728 $die_height height 8.64] {
  set grid [ord::microns_to_dbu $step]
  if {$size % $grid != 0} {
    miss "die $name [microns $size] um is not a whole multiple of $step um"
  }
}

# UTILIZATION AT FLOORPLAN
# Placement removes and adds buffers, so the cells are counted in the floorplan database of the run.
set floorplan_file [file join $::env(RESULTS_DIR) 2_1_floorplan.odb]
if {![file exists $floorplan_file]} {
  miss "$floorplan_file is missing, so utilization at floorplan is not measured"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set cell_area 0
  set macro_area 0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set floorplan_core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $floorplan_core_area}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts "utilization at floorplan [format %.2f $utilization]% (cells [format %.0f [expr {$cell_area / $dbu2}]] um2, macros [format %.0f [expr {$macro_area / $dbu2}]] um2)"
  if {abs($utilization - 56.0) > 2.0} {
    miss "utilization at floorplan is [format %.2f $utilization]%, not 56 +/- 2"
  }
  odb::dbDatabase_destroy $floorplan_db
}

# MACROS
set expected {
  bank0  fakeram_256x128 MY west
  bank1  fakeram_256x128 R0 inside
  bank2  fakeram_256x128 MY inside
  bank3  fakeram_256x128 R0 east
  queue0 fakeram_256x64  MY north-west
  queue1 fakeram_256x64  R0 north-east
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role ""
  foreach {name master orientation place} $expected {
    if {[regexp "\\m$name\\M" [$inst getName]]} {
      set role $name
    }
  }
  if {$role eq "" || [dict exists $macros $role]} {
    miss "macro [$inst getName] has no place of its own in the floorplan"
    continue
  }
  dict set macros $role $inst
}
foreach {name master orientation place} $expected {
  if {![dict exists $macros $name]} {
    miss "no macro $name"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  puts "$name [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]])"
  if {[[$inst getMaster] getName] ne $master} {
    miss "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getOrient] ne $orientation} {
    miss "$name is oriented [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  set west [expr {abs([$box xMin] - [$core xMin]) <= $tolerance}]
  set east [expr {abs([$box xMax] - [$core xMax]) <= $tolerance}]
  set north [expr {abs([$box yMax] - [$core yMax]) <= $tolerance}]
  switch $place {
    west       { set placed [expr {$west}] }
    east       { set placed [expr {$east}] }
    north-west { set placed [expr {$west && $north}] }
    north-east { set placed [expr {$east && $north}] }
    inside     { set placed [expr {!$west && !$east}] }
  }
  if {!$placed} {
    miss "$name is not $place in the core (within 0.5 um)"
  }
}
if {[dict size $macros] == 6} {
  set bank_y [[[dict get $macros bank0] getBBox] yMin]
  set previous ""
  foreach name {bank0 bank1 bank2 bank3} {
    set box [[dict get $macros $name] getBBox]
    if {[$box yMin] != $bank_y} {
      miss "$name is not in one band with bank0"
    }
    if {$previous ne "" && [$box xMin] < [[[dict get $macros $previous] getBBox] xMax]} {
      miss "$name is not east of $previous"
    }
    set previous $name
  }
}

# KEEP-OUTS
# Rows stop a halo short of every macro, and each macro has a placement blockage along its pin
# edge. Rows are judged rather than cells, because cells overlap freely before legalisation.
# The strips are released after global placement, so they are read from the floorplan database.
set strip_blockages {}
set keepout_db ""
if {[file exists $floorplan_file]} {
  set keepout_db [odb::dbDatabase_create]
  odb::read_db $keepout_db $floorplan_file
  set strip_blockages [[[$keepout_db getChip] getBlock] getBlockages]
}
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
if {$halo_x <= 0 || $halo_y <= 0} {
  miss "macro halo is $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      miss "row [$row getName] reaches into the halo of $name"
      break
    }
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set strip 0
  foreach blockage $strip_blockages {
    set blockage_box [$blockage getBBox]
    if {([$blockage_box xMin] == $pin_edge || [$blockage_box xMax] == $pin_edge)
        && [$blockage_box yMin] < [$box yMax] && [$blockage_box yMax] > [$box yMin]} {
      set strip 1
    }
  }
  if {!$strip} {
    miss "$name has no placement blockage along its pin edge"
  }
}
if {$keepout_db ne ""} {
  odb::dbDatabase_destroy $keepout_db
}

# PINS
set west_pins [dict create]
set east_pins [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    miss "pin $name is not placed as one shape"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  incr pin_count

  if {[string match west_* $name]} {
    set rule {west {M4 M6}}
    dict set west_pins [string range $name 5 end] [list $layer $y]
  } elseif {[string match east_* $name]} {
    set rule {east {M4 M6}}
    dict set east_pins [string range $name 5 end] [list $layer $y]
  } elseif {[string match north_* $name]} {
    set rule {north M5}
  } elseif {[regexp {^(axi_.*|clk|aclk|rst_n|aresetn|scan_.*)$} $name]} {
    set rule {south M5}
  } else {
    miss "pin $name has no side in the pin plan"
    continue
  }
  lassign $rule wanted_side wanted_layers
  if {$side ne $wanted_side || $layer ni $wanted_layers} {
    miss "pin $name is on the $side edge on $layer, not on the $wanted_side edge on [join $wanted_layers { or }]"
  }
}
puts "$pin_count pins, [dict size $west_pins] west and [dict size $east_pins] east"
dict for {field west} $west_pins {
  if {![dict exists $east_pins $field]} {
    miss "west_$field has no east_$field"
    continue
  }
  if {[dict get $east_pins $field] ne $west} {
    lassign $west west_layer west_y
    lassign [dict get $east_pins $field] east_layer east_y
    miss "east_$field is on $east_layer at y [microns $east_y], west_$field on $west_layer at y [microns $west_y]"
  }
}
dict for {field east} $east_pins {
  if {![dict exists $west_pins $field]} {
    miss "east_$field has no west_$field"
  }
}

# ROUTING LAYERS
# Signals use M1 to M7, and M8 and M9 belong to the SoC grid.
puts "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  miss "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not M1 or M2"
}
set top_level [$block getMaxRoutingLayer]
if {$top_level > 7} {
  miss "the database routes signals up to level $top_level, above M7"
}

# SCAN CHAINS
set scan_flops {}
set cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
  if {[[$inst getMaster] isCore]} {
    incr cells
    incr placed_cells [$inst isPlaced]
  }
}
if {$placed_cells < $cells} {
  miss "[expr {$cells - $placed_cells}] of $cells cells are not placed, and the chains are judged on a placed database"
}
set ground [$block findNet VSS]
set unstitched 0
set free_enables 0
foreach inst $scan_flops {
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL" || $si eq $ground} {
    incr unstitched
  }
  set se [[$inst findITerm SE] getNet]
  if {$se eq "NULL" || [source_port $se] ne "scan_en"} {
    incr free_enables
  }
}
if {$free_enables > 0} {
  miss "SE of $free_enables scan flops does not come from scan_en"
}
puts "[llength $scan_flops] scan flops, $unstitched not stitched"
if {[llength $scan_flops] == 0} {
  miss "the design has no scan flop"
} elseif {$unstitched == [llength $scan_flops]} {
  miss "no scan chain is stitched"
} else {
  set in_chain [dict create]
  set clk_lengths {}
  for {set k 0} {$k < 8} {incr k} {
    set wanted_clock [expr {$k < 7 ? "clk" : "aclk"}]
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
      miss "no port scan_in\[$k\]"
      continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set wrong_clock 0
    set end ""
    while {1} {
      if {[llength $loads] != 1} {
        miss "chain $k forks or stops after $length flops ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $in_chain $object]} {
        miss "chain $k reaches [$object getName] a second time"
        break
      }
      dict set in_chain $object $k
      incr length
      if {[source_port [[$object findITerm CLK] getNet]] ne $wanted_clock} {
        incr wrong_clock
      }
      set qn [[$object findITerm QN] getNet]
      set loads [expr {$qn eq "NULL" ? {} : [scan_loads $qn]}]
    }
    puts "chain $k: $length flops on $wanted_clock, ends on [expr {$end eq "" ? "nothing" : $end}]"
    if {$end ne "scan_out\[$k\]"} {
      miss "chain $k does not end on scan_out\[$k\]"
    }
    if {$wrong_clock > 0} {
      miss "chain $k has $wrong_clock flops that are not on $wanted_clock"
    }
    if {$k < 7} {
      lappend clk_lengths $length
    }
  }
  if {[dict size $in_chain] != [llength $scan_flops]} {
    miss "[expr {[llength $scan_flops] - [dict size $in_chain]}] scan flops are in no chain"
  }
  if {[llength $clk_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set allowed [expr {max(1, int(ceil(0.01 * $longest)))}]
    if {$longest - $shortest > $allowed} {
      miss "clk chains run from $shortest to $longest flops, more than $allowed apart"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, is on VDD or VSS.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 5} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
puts "CHECK supplies: $loose supply pins off VDD and VSS"

# VERDICT
if {[llength $misses] > 0} {
  puts "FLOORPLAN CHECK FAILED: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

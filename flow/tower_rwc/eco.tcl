# Closure ECO on the routed block, with the parasitics that the final report extracted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# One set of RC rules serves both corners.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc pin_places {block} {
  set places {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName] {*}[[$iterm getInst] getLocation]
    }
    dict set places [$net getName] $pins
  }
  return $places
}

# FROZEN CELLS
# Existing cells are locked, so that legalization moves only new and resized cells.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [pin_places $block]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# OUTPUT PIN BUFFERS
# The chains are stitched after the flow buffered its ports, so the last flop of each chain drives
# its scan_out pin over a long wire, and so does the axi_rdata[27] register. The timing views read
# such an arc 10 to 84 ps short (run route-branches). Every output whose driver is not a buffer
# within 10 um of its pin gets a BUFx4 next to the pin, and the driver's other loads stay on it.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set reach [expr {10 * $dbu}]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$driver_inst getLocation] cell_x cell_y
  if {[string match TIE* $driver_master]} {
    continue
  }
  if {[string match BUF* $driver_master] && abs($pin_x - $cell_x) + abs($pin_y - $cell_y) <= $reach} {
    continue
  }

  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set inner [odb::dbNet_create $block eco_${name}_inner]
  $driver disconnect
  $driver connect $inner
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_${name}_buffer]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "ECO: $added output pins buffered"
global_connect

# REPAIR
# Sign-off found four pins 1.4 ps over the slew limit and five scan paths up to 6 ps short of hold
# at FF, which the flow's report, reading one SPEF for both corners, did not show.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps old wires, so every net whose pins changed or moved is unrouted first.
dict for {name pins} [pin_places $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Second closure round on the ECO database: the leaf nets that clock_slew.tcl listed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

set leaf_nets {}
set stream [open $::env(RESULTS_DIR)/clock_slew_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 7501 "Clock net $name is not in the database."
  }
  lappend leaf_nets $net
}
close $stream
puts "ECO CLOCK: [llength $leaf_nets] leaf nets to split"

# SPLIT
# Each such net keeps the sinks nearer its buffer. The farther half moves to a second buffer of the
# same kind at their centre, fed from the same net, so both halves keep about the same insertion.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

set changed {}
set index 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  lassign [$driver_inst getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

  set name eco_clock_split_$index
  incr index
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink distance iterm x y
    $iterm disconnect
    $iterm connect $split_net
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $split_net
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  lappend changed $net $split_net $input_net
  puts "ECO CLOCK: [$net getName] keeps [expr {[llength $sinks] - [llength $far]}] sinks, $name takes [llength $far]"
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING AND FILL
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_clock_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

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

# CLOCK BALANCE
# The clock step raised the dump gate's branch a whole stage past the clk mean, so its registers
# arrive first, 81.0 ps before the latest aclk register against the 80 ps skew target (run
# freeze-eco). The gate goes back to the LVT flavour of the same footprint, which delays those
# registers by 8.5 ps at SS. Repair below sees the new arrivals.
replace_cell u_dump.u_dump_gate.u_icg ICGx1_ASAP7_75t_L

# CLOCK LEAVES
# clock_slew.tcl lists the leaf nets with a pin over 55 ps at TT. Their sinks are grouped about the
# leaf buffer and about a second centre that starts at the farthest sink. A far group of several
# sinks gets a buffer of its own at its centre, fed from the leaf buffer's input. A lone far sink
# moves to the nearest leaf of the same tree instead, so no long stub is added above the leaf.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc far_group {net} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  lassign [lindex [lsort -integer -index 3 $sinks] end] -> centre_x centre_y
  for {set pass 0} {$pass < 20} {incr pass} {
    set group {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink iterm x y near
      if {abs($x - $centre_x) + abs($y - $centre_y) < $near} {
        lappend group $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
  }
  return [list $group $centre_x $centre_y]
}

proc nearest_leaf {iterm source skip} {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance inf
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $skip [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance && [clock_source $net] eq $source} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set leaf_names [split [string trim [read [set stream [open $::env(RESULTS_DIR)/clock_slew_nets.txt]]]] "\n"]
close $stream
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach name $leaf_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 7501 "Clock net $name is not in the database."
  }
  # Only the tree's leaf nets are split. Another listed net, such as the one that feeds a clock
  # gate, keeps its sinks: moving a gate onto a leaf put a whole gated branch a leaf stage late and
  # asked repair for 14,731 hold buffers (run release-1.0, first pass).
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    puts "ECO CLOCK: $name is not a leaf net of the tree and keeps its sinks"
    continue
  }
  lassign [far_group $net] group centre_x centre_y
  if {[llength $group] == 1} {
    set iterm [lindex $group 0]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      puts "ECO CLOCK: [[$iterm getInst] getName] is a clock gate and stays on $name"
      continue
    }
    set target [nearest_leaf $iterm [clock_source $net] $leaf_names]
    if {$target eq ""} {
      utl::error FLW 7502 "No other leaf of [clock_source $net] for [[$iterm getInst] getName]."
    }
    $iterm disconnect
    $iterm connect $target
    puts "ECO CLOCK: [[$iterm getInst] getName] moves from $name to [$target getName]"
    continue
  }
  set input_net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set split_net [odb::dbNet_create $block eco_clock_leaf_${index}_net]
  $split_net setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $split_net
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_clock_leaf_$index]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $split_net
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  puts "ECO CLOCK: $name keeps [expr {[llength [$net getITerms]] - 1}] sinks, eco_clock_leaf_$index takes [llength $group] at [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]"
  incr index
}
global_connect

# OUTPUT PIN BUFFERS
# Placement buffers every output next to its pin once the chains are stitched. An output whose
# driver is not a buffer within 10 um of its pin is only counted here, because the views would
# read its arc short and check-views judges them.
set reach [expr {10 * $dbu}]
set far 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [[$driver getInst] getLocation] cell_x cell_y
  if {![string match BUF* [[[$driver getInst] getMaster] getName]] \
      || abs($pin_x - $cell_x) + abs($pin_y - $cell_y) > $reach} {
    puts "ECO: [$bterm getName] is driven by [[$driver getInst] getName] away from its pin"
    incr far
  }
}
puts "ECO: $far outputs without a buffer next to the pin"

# REPAIR
# Sign-off found four pins 1.4 ps over the slew limit and five scan paths up to 6 ps short of hold
# at FF, which the flow's report, reading one SPEF for both corners, did not show.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 0

# The clk to aclk crossings had 10.4 ps of hold at FF, and in the pair, where one buffer of each clock
# drives both copies, the aclk registers came 10.1 ps later against the clk registers than with the
# block's port model (run pair-clock-eco). Repair counts 20 ps more uncertainty on the crossings both
# ways, which leaves room for the SoC's two clock branches to differ.
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
unset_clock_uncertainty -hold -from [get_clocks aclk] -to [get_clocks clk]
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
# eco_route.tcl routes, fills and writes 6_1_fill.odb in a session of its own, which the make recipe
# can run again on this database.
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb

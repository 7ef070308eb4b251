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

# Each net's pins with their instance's master and location, so that a net is unrouted when a pin
# of it moves, joins, leaves or changes its cell (a resized cell has other pin shapes).
proc pin_places {block} {
  set places {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set places [$net getName] $pins
  }
  return $places
}

# FROZEN CELLS
# Existing cells are locked, so that legalization moves only new and resized cells.
remove_fillers
set locked {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [pin_places $block]
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# THE CLOCK TREE
# The ECO leaves the tree as the clock step built it: it moves no sink, splits no leaf net and
# resizes no clock cell. clock_slew.tcl, run ahead of this script, stops the ECO where a clock pin
# breaks the tree's slew target.
# Repair keeps off the clock nets and their drivers.
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend tree $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tree [$driver getInst]
  }
}
foreach object $tree {
  $object setDoNotTouch 1
}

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
# The clock gates are held with the tree, but repair may buffer the signal net into a gate's enable:
# every ICG master is dont_use, so no gate is resized, and each gate's clock output stays held. At 64
# lags the four lane gates share one enable net, which repair_design buffers and cannot while its
# loads are held (RSZ-3006, run rc-d4315a0).
set gates {}
foreach object $tree {
  if {[string match "*dbInst*" $object] && [string match ICG* [[$object getMaster] getName]]} {
    lappend gates $object
  }
}
foreach gate $gates {
  $gate setDoNotTouch 0
}
repair_design -slew_margin 5
foreach gate $gates {
  $gate setDoNotTouch 1
}
repair_timing -setup -setup_margin 0

# HOLD
# The routed block keeps at least 5 ps of hold at FF between registers and 20 ps into the SRAMs.
# Routing the ECO costs part of what repair leaves here: repaired with 10 ps of margin, a clean clone
# of 1f33eb8 read +3.4 ps between registers at sign-off (run clone-1f33eb8, runs/17_release_1_1.rst),
# so registers are repaired with 15 ps of margin, 10 ps over their 5 ps floor. The SRAM Liberty is a
# typical view only, so its hold values at FF are an estimate and get a guard band of 20 ps: every
# SRAM input counts 15 ps more hold uncertainty at its clock pin, so that with the 15 ps margin it
# is repaired to 30 ps, its 20 ps floor and the same 10 ps over it.
set register_margin 15
set sram_extra 15
set uncertainty_hold 10
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
if {[llength $sram_clock_pins] != 6} {
  utl::error FLW 7503 "Found [llength $sram_clock_pins] SRAM clock pins, not 6."
}
set_clock_uncertainty -hold [expr {$uncertainty_hold + $sram_extra}] $sram_clock_pins

# The clk to aclk crossings had 10.4 ps of hold at FF, and in the pair, where one buffer of each clock
# drives both copies, the aclk registers came 10.1 ps later against the clk registers than with the
# block's port model (run pair-clock-eco). Repair counts 20 ps more uncertainty on the crossings both
# ways, which leaves room for the SoC's two clock branches to differ.
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $register_margin
report_worst_slack -min -digits 1
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk]
unset_clock_uncertainty -hold -from [get_clocks aclk] -to [get_clocks clk]
unset_clock_uncertainty -hold $sram_clock_pins

# PLACEMENT OF NEW AND RESIZED CELLS
# The router stopped twice on a scan flop's SE or SI pin with no access point (DRT-1231, runs
# release-clone and release-1.0) next to hold buffers that legalization had put against the flop.
# New and resized cells are legalized with a free site on each side, so that no cell of the
# routed block gets a new neighbour and its pins keep the access that routing found.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "ECO: [llength $moved] new or resized cells are legalized with a free site on each side"
set_placement_padding -global -left 0 -right 0
foreach inst $moved {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $tree {
  $object setDoNotTouch 0
}

# The router keeps old wires, so every net whose pins changed or moved is unrouted first.
set unrouted 0
dict for {name pins} [pin_places $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
}
puts "ECO: $unrouted nets unrouted"
global_route -end_incremental

# ROUTING AND FILL
# eco_route.tcl routes, fills and writes 6_1_fill.odb in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb

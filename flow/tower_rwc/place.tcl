# SCAN CHAINS
# Every pin is fixed in the floorplan, so the placement without pins is skipped and the chains
# are stitched here instead, once global placement has given every flop its location.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "SCAN: $scan_stitch is missing, so no scan chain is stitched."
}

# PIN EDGE STRIPS
# The detailed placer treats a partial blockage as a hard one. The strips along the macro pin
# edges are released now that global placement has left them half empty, so that the resizer
# and the hold buffers after the clock tree can use them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SUPPLIES
# Buffers that timing-driven placement keeps have no supply connection until the rules run again.
global_connect

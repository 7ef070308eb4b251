set block [ord::get_db_block]

# The instance on a port's net, found through the block pin that the port serves.
proc instance_at {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 7301 "No block pin $pin is on port $port."
}

# INSTANCES
# The west instance takes the pair's west stream and the east one drives its east stream. Both
# stand in R0 between the port bands, so u_rwc0.east_* meets u_rwc1.west_* pin to pin.
set west [instance_at west_valid west_valid]
set east [instance_at east_valid east_valid]
set block_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
set band $::env(BAND_HEIGHT)

place_macro -macro_name [$west getName] -location [list 0 $band] -orientation R0 -exact
place_macro -macro_name [$east getName] -location [list $block_width $band] -orientation R0 -exact
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM

set seam [[$west getBBox] xMax]
if {$seam != [[$east getBBox] xMin]} {
  utl::error FLW 7302 "[$west getName] ends at $seam but [$east getName] starts at [[$east getBBox] xMin]."
}

# EAST INSTANCE TRACKS
# The block width is not a whole number of M5 pitches, so the result and south pins of the east
# instance lie off the M5 tracks that fit the west instance, and the router finds no way into
# them (DRT-0073). A second set of M5 tracks is laid at the east instance's offset.
set m5_pitch [ord::microns_to_dbu 0.048]
set shift [expr {[[$east getMaster] getWidth] % $m5_pitch}]
if {$shift != 0} {
  make_tracks M5 -x_offset [ord::dbu_to_microns [expr {[ord::microns_to_dbu 0.012] + $shift}]] \
    -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}

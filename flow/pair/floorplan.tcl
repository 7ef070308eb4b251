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
# stand in R0 between the port bands and the port strips, so u_rwc0.east_* meets u_rwc1.west_*
# pin to pin.
set west [instance_at west_valid west_valid]
set east [instance_at east_valid east_valid]
set block_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
set band $::env(BAND_HEIGHT)
set strip $::env(STRIP_WIDTH)

# A strip of whole 1.728 um steps keeps the west instance on the sites and on every vertical track.
set grid_step [ord::microns_to_dbu 1.728]
if {[ord::microns_to_dbu $strip] % $grid_step != 0} {
  utl::error FLW 7303 "The strip width $strip um is not a whole multiple of 1.728 um."
}

place_macro -macro_name [$west getName] -location [list $strip $band] -orientation R0 -exact
place_macro -macro_name [$east getName] -location [list [expr {$strip + $block_width}] $band] \
  -orientation R0 -exact
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM

set seam [[$west getBBox] xMax]
if {$seam != [[$east getBBox] xMin]} {
  utl::error FLW 7302 "[$west getName] ends at $seam but [$east getName] starts at [[$east getBBox] xMin]."
}

# EAST INSTANCE TRACKS
# A block width off the 1.728 um grid puts the east instance off the M5 tracks that fit the west
# instance, and the router then finds no way into its result and south pins (DRT-0073). A second
# set of M5 tracks is laid at the east instance's offset in that case only.
set m5_pitch [ord::microns_to_dbu 0.048]
set shift [expr {[[$east getBBox] xMin] % $m5_pitch}]
if {$shift != 0} {
  puts "FLOORPLAN: [$east getName] lies [ord::dbu_to_microns $shift] um off the M5 tracks, a second M5 track set follows it."
  make_tracks M5 -x_offset [ord::dbu_to_microns [expr {[ord::microns_to_dbu 0.012] + $shift}]] \
    -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
}

# Every M5 pin of both instances must now lie on a track.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_tracks [dict create]
foreach x [[$block findTrackGrid $m5] getGridX] {
  dict set m5_tracks $x 1
}
foreach inst [list $west $east] {
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin eq "" || [[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M5"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $m5_tracks $x]} {
      utl::error FLW 7304 "Pin [$iterm getName] at x = [ord::dbu_to_microns $x] um is on no M5 track."
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 7101 "Expected one $master_pattern matching $name_pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Snapping the pins to their tracks can push a flush macro past the core by part of a track.
# Such a macro steps back inside by one track.
proc place_block {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set track 0.048
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set step_x 0
  set step_y 0
  if {[$box xMin] < [$core xMin]} {
    set step_x $track
  } elseif {[$box xMax] > [$core xMax]} {
    set step_x -$track
  }
  if {[$box yMin] < [$core yMin]} {
    set step_y $track
  } elseif {[$box yMax] > [$core yMax]} {
    set step_y -$track
  }
  if {$step_x != 0 || $step_y != 0} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $step_x}] [expr {$y + $step_y}]] \
      -orientation $orientation
  }
}

# BANK BAND
foreach b {0 1 2 3} {
  set bank($b) [find_macro fakeram_256x128 "\\mbank$b\\M"]
}
set bank_width [width $bank(0)]

# The south band holds the lag array, code line and dump. Its share of the height outside the
# bank band is a block setting.
set south_height [expr {$::env(SOUTH_BAND_SHARE) * ($core_y1 - $core_y0 - [height $bank(0)])}]
set bank_y [expr {$core_y0 + round($south_height / $row_height) * $row_height}]

set channel_width [expr {($core_x1 - $core_x0 - 4 * $bank_width) / 2}]
set bank_x(0) $core_x0
set bank_x(1) [expr {$core_x0 + $bank_width + $channel_width}]
set bank_x(2) [expr {$bank_x(1) + $bank_width}]
set bank_x(3) [expr {$core_x1 - $bank_width}]

# Banks 0 and 2 are mirrored so that every pin edge faces its channel.
place_block $bank(0) $bank_x(0) $bank_y MY
place_block $bank(1) $bank_x(1) $bank_y R0
place_block $bank(2) $bank_x(2) $bank_y MY
place_block $bank(3) $bank_x(3) $bank_y R0

# RESULT QUEUE
set queue(0) [find_macro fakeram_256x64 {\mqueue0\M}]
set queue(1) [find_macro fakeram_256x64 {\mqueue1\M}]
set queue_y [expr {$core_y1 - [height $queue(0)]}]

place_block $queue(0) $core_x0 $queue_y MY
place_block $queue(1) [expr {$core_x1 - [width $queue(1)]}] $queue_y R0

# PIN EDGE KEEP-OUTS
# Global placement fills at most half of a strip along each macro's pin edge. The strip is
# left for the hold buffers that the macro inputs need after the clock tree.
set strip_width 5.0
set strip_density 50
foreach inst [list $bank(0) $bank(1) $bank(2) $bank(3) $queue(0) $queue(1)] {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
  }
  set strip [ord::microns_to_dbu $strip_width]
  if {$pin_x / $pin_count < $centre} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  }
  $blockage setMaxDensity $strip_density
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# INSTANCE OUTLINE
# The west and east edges of the two instances, with the port strips between them and the die edges.
set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend instances $inst
  }
}
set row_west [lindex [lsort -integer [lmap inst $instances {[$inst getBBox] xMin}]] 0]
set row_east [lindex [lsort -integer [lmap inst $instances {[$inst getBBox] xMax}]] end]

# PORTS BY THE PINS THEY SERVE
# Every port lies on the die edge next to the instance pins of its net. Stream ports take the
# height, layer and size of their pin on the west or east edge of the row, across the strip from
# it. Result, AXI4-Lite and scan ports stand straight below or above their pin, and a port shared
# by both instances stands midway between its two pins.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 7401 "Port $name reaches no instance pin."
  }

  set layer [pin_layer [lindex $pins 0]]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [pin_centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }

  set inst_box [[[lindex $pins 0] getInst] getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  if {[$pin_box xMin] == $row_west} {
    set location [list $die_x0 $y]
  } elseif {[$pin_box xMax] == $row_east} {
    set location [list $die_x1 $y]
  } elseif {[$pin_box yMin] == [$inst_box yMin]} {
    set location [list $x $die_y0]
  } elseif {[$pin_box yMax] == [$inst_box yMax]} {
    set location [list $x $die_y1]
  } else {
    utl::error FLW 7402 "The pin of port $name is on no edge that faces the die edge."
  }
  set pin_size [list [ord::dbu_to_microns [$pin_box dx]] [ord::dbu_to_microns [$pin_box dy]]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
}

# ABUTTED NETS
# At the seam the pins of the two instances overlap, so a buffer on any of these nets would short
# its two halves. Repair leaves them alone.
set seam_nets 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set edges 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set inst_box [[$iterm getInst] getBBox]
      if {[$box xMin] == [$inst_box xMin] || [$box xMax] == [$inst_box xMax]} {
        incr edges
      }
    }
  }
  if {$edges > 0} {
    $net setDoNotTouch 1
    incr seam_nets
  }
}
puts "PINS: $seam_nets nets join the instances at the seam."

# Each stream port must stand level with its pin on the same layer, or the pins snapped away
# from the block tracks.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {west_*} $name] && ![string match {east_*} $name]} {
    continue
  }
  set bpin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set port_layer [[$bpin_box getTechLayer] getName]
  foreach iterm [[$bterm getNet] getITerms] {
    set pin_box [$iterm getBBox]
    if {[$bpin_box yMin] != [$pin_box yMin] || [$bpin_box yMax] != [$pin_box yMax]
        || $port_layer ne [pin_layer $iterm]} {
      utl::error FLW 7403 "Port $name spans [$bpin_box yMin] to [$bpin_box yMax] on $port_layer but its pin [$pin_box yMin] to [$pin_box yMax] on [pin_layer $iterm]."
    }
  }
}

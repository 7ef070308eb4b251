# SEAM NETS
# On the seam nets the pins of the two instances overlap at one height, so the router draws
# nothing there and the nets would count as unrouted. Each gets a wire on the pin layer across
# both pins.
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 7502 "Port net [$net getName] has no wire."
  }

  set shapes {}
  foreach iterm [$net getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    lappend shapes [list [[lindex [$mpin getGeometry] 0] getTechLayer] [$iterm getBBox]]
  }
  lassign [lindex $shapes 0] layer box
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach shape $shapes {
    lassign $shape shape_layer box
    if {$shape_layer ne $layer || ([$box yMin] + [$box yMax]) / 2 != $y} {
      utl::error FLW 7501 "The pins of net [$net getName] do not meet at one height on one layer."
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }

  # The wire's end extension must stay inside the pins, or it reaches the instance obstruction.
  set extension [expr {[$layer getWidth] / 2}]
  set x0 [expr {$x0 + $extension}]
  set x1 [expr {$x1 - $extension}]

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
  incr wired
}
puts "SEAM: $wired nets between the instances wired."

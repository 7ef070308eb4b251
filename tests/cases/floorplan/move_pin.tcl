set block [ord::get_db_block]

# EAST_VALID ABOVE WEST_VALID
set pin [lindex [[$block findBTerm east_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 1.536]
set x0 [$box xMin]
set y0 [expr {[$box yMin] + $shift}]
set x1 [$box xMax]
set y1 [expr {[$box yMax] + $shift}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm east_valid]]
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
$pin setPlacementStatus FIRM
puts "moved east_valid 1.536 um north"
write_db $::env(BAD_DATABASE)

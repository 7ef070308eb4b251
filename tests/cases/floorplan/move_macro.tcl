set block [ord::get_db_block]

# BANK3 OFF THE EAST EDGE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {\mbank3\M} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName] 2 um west"
  }
}
write_db $::env(BAD_DATABASE)

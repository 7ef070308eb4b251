read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]

# M9 STRAPS OF VDD
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
puts "VDD has [llength $straps] M9 straps"

# V8 cuts stay only under the westmost and the eastmost strap, so the M8 straps carry the
# current of both instances sideways to the die edges.
set kept [list [lindex $straps 0] [lindex $straps end]]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} {
      continue
    }
    set x [lindex [$box getViaXY] 0]
    set keep 0
    foreach strap $kept {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed V8 arrays of VDD"
write_db $::env(BAD_ODB)

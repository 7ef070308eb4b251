# Lists a database object by object in a canonical form, for comparing two builds of one stage.
# Instances in name order with master, location, orientation and status; nets in name order with
# their signal type, their pins in name order and, once routed, the length and size of their wire;
# then the order in which the database holds instances and nets. Two files that differ show the
# first differing object with diff.
#   ODB=db.odb OUT=objects.txt openroad -no_init -no_splash -exit tools/odb_objects.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus]]
}
foreach line [lsort -index 1 $lines] {
  puts $out [join $line]
}

set lines {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set routed unrouted
  } else {
    set routed "wire [$wire getLength] [$wire length]"
  }
  lappend lines [list net [$net getName] [$net getSigType] $routed [lsort $pins]]
}
foreach line [lsort -index 1 $lines] {
  puts $out [join $line]
}

set index 0
foreach inst [$block getInsts] {
  puts $out "inst_order [incr index] [$inst getName]"
}
set index 0
foreach net [$block getNets] {
  puts $out "net_order [incr index] [$net getName]"
}
close $out

# Detailed routing of the closure ECO, in a session of its own on the placed and globally routed
# database that eco.tcl wrote. On a routed block the router can stop in a repair iteration with
# DRT-1231, a pin with no access point inside the worker's box, on nets whose old wires stay. The
# make recipe then lists each such pin in ECO_UNROUTE and runs this script again: every net of the
# pin's instance but its clock loses its wires first and is routed afresh along its guides. The clock
# nets keep theirs, so that the tree that hold repair counted on stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb 6_final.sdc
set block [ord::get_db_block]

set unrouted 0
if {[info exists ::env(ECO_UNROUTE)] && [file exists $::env(ECO_UNROUTE)]} {
  set stream [open $::env(ECO_UNROUTE)]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  foreach pin $pins {
    if {$pin eq ""} {
      continue
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 7511 "ECO route: no instance for pin $pin."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
    puts "ECO ROUTE: [$inst getName] is unrouted for $pin"
  }
}
puts "ECO ROUTE: $unrouted nets unrouted ahead of detailed routing"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

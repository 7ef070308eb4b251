set block [ord::get_db_block]

set chain {}
set stream [open $::env(SCAN_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^3 \S+ (.*)$} $line -> name]} {
    lappend chain $name
  }
}
close $stream

# SKIP ONE FLOP OF CHAIN 3
set middle [expr {[llength $chain] / 2}]
set skipped [$block findInst [lindex $chain $middle]]
set next [$block findInst [lindex $chain [expr {$middle + 1}]]]
set si [$next findITerm SI]
$si disconnect
$si connect [[$skipped findITerm SI] getNet]
puts "chain 3 now skips [$skipped getName]"

write_verilog $::env(BROKEN_NETLIST)

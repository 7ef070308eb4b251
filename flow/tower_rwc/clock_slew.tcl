# Sign-off judges clock pin slew at TT (60 ps on ASAP7), which the flow's two corners do not load.
# Every leaf net with a pin over 55 ps on the routed block is listed for the ECO, because its
# routing and new loads can move a pin by a few ps.
set slew_limit 55
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(ECO_SPEF)
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]

set leaf_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts "CLOCK SLEW: [get_full_name $pin] [format %.1f $slew] ps on [$net getName]"
    if {[lsearch -exact $leaf_nets [$net getName]] < 0} {
      lappend leaf_nets [$net getName]
    }
  }
}
set stream [open $::env(RESULTS_DIR)/clock_slew_nets.txt w]
foreach name $leaf_nets {
  puts $stream $name
}
close $stream
puts "CLOCK SLEW: [llength $leaf_nets] leaf nets over $slew_limit ps"

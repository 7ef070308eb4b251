# Guard of the closure ECO: sign-off judges clock pin slew at TT (60 ps on ASAP7), which the flow's
# two corners do not load, and the tree is built to keep 54 ps, a tenth under the limit. The ECO
# leaves the tree as it is, so a clock pin over 54 ps on the routed block stops it here, naming the
# pin, its net and its slew.
set slew_limit 54
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(ECO_SPEF)
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]

set worst 0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts "CLOCK SLEW: [get_full_name $pin] [format %.1f $slew] ps on [$net getName]"
    incr over
  }
}
if {$worst_pin eq ""} {
  utl::error FLW 7504 "No clock pin with a slew at TT."
}
puts "CLOCK SLEW: worst [format %.1f $worst] ps at [get_full_name $worst_pin] on\
  [[[sta::sta_to_db_pin $worst_pin] getNet] getName]"
if {$over > 0} {
  utl::error FLW 7505 "$over clock pins over $slew_limit ps at TT (listed above); the ECO leaves the tree as built."
}

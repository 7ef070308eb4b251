# CLOCK BUFFERS
# Each clock feeds only the clock pins of the two instances. One buffer midway between the two
# pins drives both over arms of equal length, so the instances see the same latency, and the
# tree builder then leaves the net as it is. Left to itself, it built two levels of buffers,
# whose insertion every output budget of the pair pays.
set block [ord::get_db_block]
set band_middle [expr {$::env(BAND_HEIGHT) / 2}]
foreach clock {clk aclk} {
  set xs {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] != 2} {
    utl::error FLW 7601 "$clock reaches [llength $xs] pins, where the two instances have two."
  }
  set x [ord::dbu_to_microns [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]]
  insert_buffer -net $clock -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $band_middle] \
    -buffer_name clock_buffer_$clock
}

set block [ord::get_db_block]
set band [ord::microns_to_dbu $::env(BAND_HEIGHT)]

# PORT BUFFERS
# Each result, AXI4-Lite, reset and scan port gets one buffer in its band, halfway between the
# port and the instance pins of its net. Stream ports meet their pins at the instance edge and
# take none, and the clock ports get theirs in the clock step.
set clocks {clk aclk}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $name in $clocks} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    set y [ord::dbu_to_microns [expr {$band / 2}]]
  } else {
    set y [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] - $band / 2}]]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cell BUFx2_ASAP7_75t_R
  } else {
    set cell BUFx4_ASAP7_75t_R
  }
  insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
    -buffer_name port_buffer_$count
  incr count
}
puts "PORTS: $count port buffers inserted."

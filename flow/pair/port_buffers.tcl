set block [ord::get_db_block]
set die [$block getDieArea]
set band [ord::microns_to_dbu $::env(BAND_HEIGHT)]
set strip [ord::microns_to_dbu $::env(STRIP_WIDTH)]

# PORT BUFFERS
# Each result, AXI4-Lite, reset and scan port gets one buffer in its band, halfway between the
# port and the instance pins of its net. Each stream port gets one in its strip, level with its
# pin. The seam nets take none, and the clock ports get theirs in the clock step.
set clocks {clk aclk}
set count 0
set strip_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clocks} {
    continue
  }
  if {[$net isDoNotTouch]} {
    utl::error FLW 7201 "Port $name is on a seam net."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set x [expr {$strip / 2}]
    incr strip_count
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {[$die xMax] - $strip / 2}]
    incr strip_count
  } elseif {[$box yMin] == [$die yMin]} {
    set y [expr {$band / 2}]
  } else {
    set y [expr {[$die yMax] - $band / 2}]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cell BUFx2_ASAP7_75t_R
  } else {
    set cell BUFx4_ASAP7_75t_R
  }
  insert_buffer -net [$net getName] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_$count
  incr count
}
puts "PORTS: $count port buffers inserted, $strip_count of them in the strips."

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set pin_step 0.384

proc port_bits {args} {
  set names {}
  foreach pattern $args {
    set bits [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {$bits eq ""} {
      utl::error FLW 7201 "No port matches $pattern."
    }
    lappend names {*}$bits
  }
  return $names
}

# Pins go down in list order from the given point, each on the next layer of the list.
proc place_column {names layers x y step} {
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y - $i * $step}]] -force_to_die_boundary
    incr i
  }
}

proc place_row {names layer x y step} {
  set i 0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + $i * $step}] $y] -force_to_die_boundary
    incr i
  }
}

# SAMPLE STREAM
# West and east carry the same fields at the same heights and layers, so that abutted
# instances meet pin to pin. They sit halfway up the south band, below the bank macros.
set bank_bottom $die_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
set stream_fields {valid i[*] q[*] chip[*] seg frame}
set west [port_bits {*}[lmap field $stream_fields {string cat west_ $field}]]
set east [port_bits {*}[lmap field $stream_fields {string cat east_ $field}]]
set stream_top [expr {($die_y0 + $bank_bottom + [llength $west] * $pin_step) / 2}]
place_column $west {M4 M6} $die_x0 $stream_top $pin_step
place_column $east {M4 M6} $die_x1 $stream_top $pin_step

# RESULTS
set north [port_bits north_valid north_ready north_index[*] north_i[*] north_q[*]]
set centre [expr {($die_x0 + $die_x1) / 2}]
place_row $north M5 [expr {$centre - [llength $north] * $pin_step / 2}] $die_y1 $pin_step

# CLOCKS, RESETS, AXI4-LITE AND SCAN
# Clocks and resets take the middle of the south edge at twice the pin step. The write channels
# and scan inputs extend west of them, the read channels and scan outputs east.
place_row {clk rst_n aclk aresetn} M5 [expr {$centre - 3 * $pin_step}] $die_y0 [expr {2 * $pin_step}]

set south_west [port_bits scan_in[*] scan_en scan_mode \
  axi_bvalid axi_bready axi_bresp[*] \
  axi_wvalid axi_wready axi_wstrb[*] axi_wdata[*] \
  axi_awvalid axi_awready axi_awaddr[*]]
place_row $south_west M5 [expr {$centre - 5 * $pin_step - [llength $south_west] * $pin_step}] $die_y0 $pin_step

set south_east [port_bits axi_araddr[*] axi_arvalid axi_arready \
  axi_rdata[*] axi_rresp[*] axi_rvalid axi_rready \
  scan_out[*]]
place_row $south_east M5 [expr {$centre + 6 * $pin_step}] $die_y0 $pin_step

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 7202 "Port [$bterm getName] has no place in the pin plan."
  }
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# PAIR GRID
# The M8 and M9 straps stand for the SoC grid, and the M9 straps are the supply pins. Below them, the
# grid serves only the port bands and strips: the instances block M1 to M7, so pdngen keeps those
# straps off them.
define_pdn_grid -name pair -voltage_domains CORE -pins M9

add_pdn_stripe -grid pair -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid pair -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRIP STRAPS
# Each strip gets one pair of M5 and one pair of M7 straps at the same place, whatever the block
# width, because the pitch is the distance between the strips. They come before the band straps,
# which pdngen then cuts where they would meet them.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_pitch [expr {$die_width - $::env(STRIP_WIDTH)}]
add_pdn_stripe -grid pair -layer M5 -width 0.12 -spacing 0.072 -pitch $strip_pitch -offset 0.3
add_pdn_stripe -grid pair -layer M7 -width 0.288 -spacing 0.384 -pitch $strip_pitch -offset 0.384

# An M6 strap across a strip at the height of the stream pins would cover them. The blockages
# keep the M6 straps off that height during pdngen, and pdn_unblock.tcl removes them after it.
set stream_low ""
set stream_high ""
foreach bterm [$block getBTerms] {
  if {![string match {west_*} [$bterm getName]] && ![string match {east_*} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$stream_low eq "" || [$box yMin] < $stream_low} {
    set stream_low [$box yMin]
  }
  if {$stream_high eq "" || [$box yMax] > $stream_high} {
    set stream_high [$box yMax]
  }
}
if {$stream_low eq ""} {
  utl::error FLW 7701 "No stream port is placed."
}
set margin [ord::microns_to_dbu 0.5]
set strip [ord::microns_to_dbu $::env(STRIP_WIDTH)]
set die_x1 [[$block getDieArea] xMax]
set m6 [[ord::get_db_tech] findLayer M6]
set ::strip_blockages {}
foreach {x0 x1} [list 0 $strip [expr {$die_x1 - $strip}] $die_x1] {
  lappend ::strip_blockages [odb::dbObstruction_create $block $m6 \
    $x0 [expr {$stream_low - $margin}] $x1 [expr {$stream_high + $margin}]]
}

# BAND STRAPS
add_pdn_stripe -grid pair -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid pair -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid pair -layer M7 -width 0.288 -spacing 0.384 -pitch 10.8 -offset 2.7

# At this offset each band holds one VDD and one VSS strap of M8, and over the instances the
# straps cross the block's M7 straps at the feed points that the block is signed off with.
add_pdn_stripe -grid pair -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid pair -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

add_pdn_connect -grid pair -layers {M1 M2}
add_pdn_connect -grid pair -layers {M2 M5}
add_pdn_connect -grid pair -layers {M5 M6}

# The V6 bars keep 48 nm apart at this cut pitch, where the deck wants 45.
add_pdn_connect -grid pair -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pair -layers {M7 M8}

# The default V8 array breaks the cut spacing that the layout check reads.
add_pdn_connect -grid pair -layers {M8 M9} -cut_pitch 0.114

# BLOCK INSTANCES
# The M7 straps of each instance are its supply pins, and the M8 straps land on them.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $::env(BLOCK_DESIGN)
add_pdn_connect -grid blocks -layers {M7 M8}

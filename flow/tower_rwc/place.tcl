# SCAN CHAINS
# Every pin is fixed in the floorplan, so the placement without pins is skipped and the chains
# are stitched here instead, once global placement has given every flop its location.
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "SCAN: $scan_stitch is missing, so no scan chain is stitched."
}

# PORT REGISTERS
# Global placement leaves some stream and result port registers tens of um inside the block,
# which spreads the port branch of the clock tree (u_ports.w_frame sat 65 um from the other west
# registers, run clock-tree). Each port register, and the buffers or the one gate between it and
# its pin, moves next to the pin here; detailed placement then legalizes it.
proc port_cells {net direction depth} {
  set found {}
  if {$depth > 3} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend found $inst
      if {![regexp {^(DFF|SDF)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[port_cells [$output getNet] in [expr {$depth + 1}]]
          }
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend found $inst
      if {[regexp {^(BUF|INV)} $master]} {
        lappend found {*}[port_cells [[$inst findITerm A] getNet] out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set port_block [ord::get_db_block]
set core [$port_block getCoreArea]
set moved 0
foreach bterm [$port_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(west|east|north)_} $name -> side] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  switch $side {
    west  { set x [expr {[$core xMin] + 500}]; set y $pin_y }
    east  { set x [expr {[$core xMax] - 1500}]; set y $pin_y }
    north { set x $pin_x; set y [expr {[$core yMax] - 1500}] }
  }
  # An input that feeds logic before any register (north_ready) keeps the placer's choice.
  set cells [lsort -unique [port_cells [$bterm getNet] $direction 0]]
  if {[llength $cells] > 4} {
    puts "PORTS: $name reaches [llength $cells] cells before a register and stays."
    continue
  }
  foreach inst $cells {
    if {[$inst isFixed]} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "PORTS: $moved port cells moved next to their pins."

# PIN EDGE STRIPS
# The detailed placer treats a partial blockage as a hard one. The strips along the macro pin
# edges are released now that global placement has left them half empty, so that the resizer
# and the hold buffers after the clock tree can use them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SUPPLIES
# Buffers that timing-driven placement keeps have no supply connection until the rules run again.
global_connect

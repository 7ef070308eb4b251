# SCAN CHAINS
# Every pin is fixed in the floorplan, so the placement without pins is skipped and the chains
# are stitched here instead, once global placement has given every flop its location.
source [file join [file dirname [info script]] scan_stitch.tcl]

# OUTPUT BUFFERS
# The flow buffered its ports before the chains were stitched, so a scan_out pin is now driven by
# the last flop of its chain. Every output that is not driven by a buffer or a tie cell gets a
# BUFx4 here, and the moves below put every output buffer next to its pin. A long wire between
# a register and its pin made the timing views read arcs up to 84 ps short (run route-branches).
set port_block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 7301 "Output [$bterm getName] has no driver."
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[regexp {^(BUF|TIE)} $driver_master]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set inner [odb::dbNet_create $port_block port_${name}_inner]
  $driver disconnect
  $driver connect $inner
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $inner
    }
  }
  set buffer [odb::dbInst_create $port_block $buffer_master port_${name}_buffer]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "PORTS: $added outputs buffered after scan stitching"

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

# The south outputs (AXI4-Lite and scan) keep their registers where the placer put them, and only
# the buffer moves next to the pin.
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^(west|east|north)_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok pin_x pin_y
  $inst setLocation $pin_x [expr {[$core yMin] + 500}]
  incr moved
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

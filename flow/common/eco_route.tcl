# Detailed routing of the closure ECO, in a session of its own on the placed and globally routed
# database that eco.tcl wrote, in one round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_placed.odb 6_final.sdc
set block [ord::get_db_block]

# PIN ACCESS
# The router works on the block in boxes of whole global routing cells. It takes a kept wire's end
# or via that lies on a pin as that pin's connection, and stops with DRT-1231 where none of the
# pin's access points lies inside the box. The routed block has such wires: in run release-1.1 the
# net of u_regs.reg_rate[13] D ended a segment on the pin at x = 88.920 um, a cell line, and reached
# the access point at 88.929 um past it, and the ECO's routing stopped there on the first box whose
# edge was that line. A net whose wire touches one of its pins in a cell that holds none of the
# pin's preferred access points is unrouted here, before routing, and routed again from its guides.
# Wires on the block's own pins (BTerms) are not checked.

# Cell boundaries along one axis that hold coordinate c: two where c lies on a line between cells.
proc gcells_at {lines c} {
  set i [lsearch -sorted -integer -bisect $lines $c]
  if {$i < 0} {
    return {}
  }
  if {[lindex $lines $i] == $c && $i > 0} {
    return [list $i [expr {$i - 1}]]
  }
  return [list $i]
}

proc gcell_holds {lines i c} {
  set low [lindex $lines $i]
  set high [expr {$i + 1 < [llength $lines] ? [lindex $lines [expr {$i + 1}]] : 1 << 40}]
  return [expr {$c >= $low && $c <= $high}]
}

# The instance's pin shapes on routing layers, in the block's coordinates.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default {
          utl::error FLW 7521 "[$inst getName] stands in orientation $orient."
        }
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
                        [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $shapes
}

# The wire's path points and via points, each with its layer (a via's on both of its layers).
proc wire_vertices {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vertices {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lappend vertices [list $layer {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set point [lrange [lindex $vertices end] 1 2]
      lappend vertices [list [[$via getBottomLayer] getName] {*}$point] \
        [list [[$via getTopLayer] getName] {*}$point]
      set layer [[$decoder getLayer] getName]
    }
  }
  rename $decoder ""
  return [lsort -unique $vertices]
}

# Nets whose wire touches a pin in a cell without one of that pin's preferred access points.
proc access_risks {block} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set risks {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set vertices [wire_vertices $wire]
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x0 y0
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
      }
      set risk ""
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer x1 y1 x2 y2
        foreach vertex $vertices {
          lassign $vertex vertex_layer vx vy
          if {$vertex_layer ne $layer || $vx < $x1 || $vx > $x2 || $vy < $y1 || $vy > $y2} {
            continue
          }
          foreach i [gcells_at $xs $vx] {
            foreach j [gcells_at $ys $vy] {
              set held 0
              foreach point $points {
                lassign $point px py
                if {[gcell_holds $xs $i $px] && [gcell_holds $ys $j $py]} {
                  set held 1
                  break
                }
              }
              if {!$held} {
                set risk "[$iterm getName] at ($vx $vy) on $layer"
              }
            }
          }
        }
      }
      if {$risk ne ""} {
        lappend risks $net $risk
        break
      }
    }
  }
  return $risks
}

pin_access
set risks [access_risks $block]
foreach {net risk} $risks {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: [expr {[llength $risks] / 2}] nets touch a pin away from its access points and are unrouted"
foreach {net risk} [lrange $risks 0 19] {
  puts "ECO:   [$net getName]: $risk"
}

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

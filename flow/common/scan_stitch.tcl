set block [ord::get_db_block]

# The cell that drives a net, or "" for a port or an undriven net.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The one signal input of a buffer or inverter, or "" for any other cell.
proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# The clock port behind a clock pin, through buffers and clock gates.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [scan_single_input $inst]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine over one group of flops, in bands of eight rows that alternate in x.
proc scan_serpentine {flops upward} {
  set band [ord::microns_to_dbu 2.16]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key_x [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key_x $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set sorted [lsort $order -integer -index 1 $keyed]
  set sorted [lsort $order -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# A strip runs north along its west half and back south along its east half, so that the chain
# starts and ends at the south edge, where the scan pins are.
proc scan_strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  return [concat \
    [scan_serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [scan_serpentine [lrange $by_x $half end] 0]]
}

# FLOPS BY CLOCK DOMAIN
set domain_flops [dict create clk {} aclk {}]
set port_cache [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 7411 "Scan flop [$inst getName] has no clock."
  }
  set net_name [$clock_net getName]
  if {![dict exists $port_cache $net_name]} {
    dict set port_cache $net_name [scan_clock_port $clock_net]
  }
  set clock [dict get $port_cache $net_name]
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 7412 "Scan flop [$inst getName] is clocked from '$clock', neither clk nor aclk."
  }
  if {![$inst isPlaced]} {
    utl::error FLW 7413 "Scan flop [$inst getName] is not placed."
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $clock [list $inst $x $y]
}
puts "SCAN: [llength [dict get $domain_flops clk]] flops on clk, [llength [dict get $domain_flops aclk]] on aclk"

# CHAIN ORDER
# Chains 0 to 6 share the clk flops in strips of equal count from west to east. Chain 7 takes aclk.
set clk_chains 7
set clk_flops [lsort -integer -index 1 [dict get $domain_flops clk]]
set clk_count [llength $clk_flops]
set chains {}
set chain_clocks {}
for {set k 0} {$k < $clk_chains} {incr k} {
  set first [expr {$k * $clk_count / $clk_chains}]
  set last [expr {($k + 1) * $clk_count / $clk_chains - 1}]
  lappend chains [scan_strip_order [lrange $clk_flops $first $last]]
  lappend chain_clocks clk
}
lappend chains [scan_strip_order [dict get $domain_flops aclk]]
lappend chain_clocks aclk

# STITCH
set ground [$block findNet VSS]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  if {[llength $chain] == 0} {
    utl::error FLW 7414 "Scan chain $k has no flop."
  }

  # The scan input may sit behind a port buffer.
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set buffer [$load getInst]
    if {[scan_single_input $buffer] eq ""} {
      break
    }
    set output ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
  }
  if {[llength [$net getITerms]] != 0} {
    utl::error FLW 7415 "scan_in\[$k\] already drives logic."
  }

  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $ground} {
      utl::error FLW 7416 "SI of [$inst getName] is not tied low, so the flop is stitched twice."
    }
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_qn"]
    }
    set net [$qn getNet]
    puts $stream "$k [lindex $chain_clocks $k] [$inst getName]"
  }

  # The scan output is tied low in the RTL, possibly behind a port buffer. The path from the
  # port back to the tie cell is kept and moved onto the last flop.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set sink $scan_out
  set tie_net [$scan_out getNet]
  while {1} {
    set driver [scan_driver $tie_net]
    if {$driver eq ""} {
      utl::error FLW 7417 "scan_out\[$k\] has no driver."
    }
    set driver_inst [$driver getInst]
    if {[string match TIELO* [[$driver_inst getMaster] getName]]} {
      break
    }
    set sink [scan_single_input $driver_inst]
    if {$sink eq ""} {
      utl::error FLW 7418 "scan_out\[$k\] is driven by [$driver_inst getName], not by a tie cell."
    }
    set tie_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $tie_net
  }

  set last [lindex $chain end]
  if {![string match SDFH* [[$last getMaster] getName]]} {
    utl::error FLW 7419 "Scan chain $k ends on [$last getName], which is not a scan flop."
  }
  puts "SCAN: chain $k on [lindex $chain_clocks $k], [llength $chain] flops, [[lindex $chain 0] getName] to [$last getName]"
}
close $stream
puts "SCAN: chain order written to $chain_file"

set left 0
foreach iterm [$ground getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 7420 "$left scan flops are left out of every chain."
}

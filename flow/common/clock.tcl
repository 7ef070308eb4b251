proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_register_net {x y source} {
  set best ""
  set best_distance inf
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_source $net] ne $source} {
      continue
    }
    lassign [[$iterm getInst] getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    # Equal distances go to the first net name, so that the choice does not follow the order
    # of the timer's register set.
    if {$distance < $best_distance
        || ($distance == $best_distance && [string compare [$net getName] [$best getName]] < 0)} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Port registers sit behind the buffers that repair put at their pins, the inverter on a QN
# output, or one gate on an input (the reset term of west_valid).
proc port_registers {net direction {depth 0}} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_registers [$output getNet] in [expr {$depth + 1}]]
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend found {*}[port_registers [[$inst findITerm A] getNet] out [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc add_buffer {name x y input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# Puts a buffer at the root of aclk, which takes every load of the port's net.
proc add_aclk_stage {} {
  set block [ord::get_db_block]
  set stage [incr ::aclk_stages]
  set bterm [$block findBTerm aclk]
  set root [$bterm getNet]
  set net [odb::dbNet_create $block clknet_aclk_delay_$stage]
  $net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set box [$bterm getBBox]
  add_buffer clkbuf_aclk_delay_$stage [$box xCenter] [expr {[$box yMax] + 2 * [$block getDbUnitsPerMicron]}] $root $net
}

# Puts a buffer at the head of the port trunk, next to the clk pin.
proc add_trunk_stage {} {
  set block [ord::get_db_block]
  set head [[$block findInst clkbuf_port_trunk_$::trunk_stages] findITerm A]
  set stage [incr ::trunk_stages]
  set root [$head getNet]
  set net [odb::dbNet_create $block clknet_port_trunk_$stage]
  $net setSigType CLOCK
  $head disconnect
  $head connect $net
  set box [[$block findBTerm clk] getBBox]
  add_buffer clkbuf_port_trunk_$stage [$box xCenter] [expr {[$box yMax] + 2 * [$block getDbUnitsPerMicron]}] $root $net
}

# Adds stages until the pins reach the target on average. Every timing update costs the whole block,
# so the stage delay is measured once and the missing stages go in together. The first stage can
# speed a long input wire up, so the delay is taken from the second.
proc grow_to {pins target add_stage} {
  $add_stage
  estimate_parasitics -placement
  set first [mean_arrival $pins]
  $add_stage
  estimate_parasitics -placement
  set arrival [mean_arrival $pins]
  set step [expr {$arrival - $first}]
  if {$step <= 0} {
    utl::error FLW 7302 "A clock stage from $add_stage made the pins [format %.1f [expr {-$step}]] ps earlier."
  }
  set count 2
  while {$arrival < $target - $step / 2} {
    set missing [expr {max(1, int(($target - $arrival) / $step))}]
    for {set k 0} {$k < $missing} {incr k} {
      $add_stage
      incr count
    }
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  puts "$add_stage: $count stages of [format %.1f $step] ps, pins at [format %.1f $arrival] ps for [format %.1f $target]"
}

proc clock_pin {name} {
  return [get_pins $name/CLK]
}

proc register_arrival {name} {
  return [get_property [clock_pin $name] arrival_max_rise]
}

# The smallest margin by which a west port register arrives ahead of its east partner.
proc west_lead {port_registers} {
  set lead inf
  dict for {port names} $port_registers {
    if {![string match west_* $port]} {
      continue
    }
    set east [lindex [dict get $port_registers [regsub {^west_} $port east_]] 0]
    foreach name $names {
      set lead [expr {min($lead, [register_arrival $east] - [register_arrival $name])}]
    }
  }
  return $lead
}

# Register clock pins under a net, through clock buffers and gates.
proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend pins [clock_pin [$inst getName]]
    } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[branch_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc max_arrival {pins} {
  set latest -inf
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Gives clock sinks a branch of their own. Its buffer sits next to the tree buffer that is a given
# number of stages above the sinks' leaf and takes that buffer's input, so the shared net gets only
# a short stub. A group of sinks gets a second buffer at its centroid.
proc own_branch {name sinks stages} {
  set block [ord::get_db_block]
  set net [[lindex $sinks 0] getNet]
  set above ""
  for {set k 0} {$k < $stages} {incr k} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set above [$driver getInst]
    set net [[$above findITerm A] getNet]
  }
  if {$above eq ""} {
    return ""
  }
  set x_total 0
  set y_total 0
  foreach iterm $sinks {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    incr x_total $x
    incr y_total $y
  }
  set branch_net [odb::dbNet_create $block clknet_$name]
  $branch_net setSigType CLOCK
  lassign [$above getLocation] x y
  set head [add_buffer clkbuf_$name $x $y $net $branch_net]
  if {[llength $sinks] > 1} {
    set leaf_net [odb::dbNet_create $block clknet_${name}_leaf]
    $leaf_net setSigType CLOCK
    set count [llength $sinks]
    add_buffer clkbuf_${name}_leaf [expr {$x_total / $count}] [expr {$y_total / $count}] $branch_net $leaf_net
    set branch_net $leaf_net
  }
  foreach iterm $sinks {
    $iterm connect $branch_net
  }
  return $head
}

# Moves the head of an own branch one stage up the tree.
proc raise_branch {head} {
  set net [[$head findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  set above [$driver getInst]
  [$head findITerm A] disconnect
  [$head findITerm A] connect [[$above findITerm A] getNet]
  lassign [$above getLocation] x y
  $head setLocation $x $y
  return 1
}

proc compare_iterms {a b} {
  return [string compare [[$a getInst] getName]/[[$a getMTerm] getName] \
    [[$b getInst] getName]/[[$b getMTerm] getName]]
}

proc compare_nets {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The leaf nets under a tree net: those that feed no further tree buffer.
proc leaf_nets_below {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set below 1
      lappend leaves {*}[leaf_nets_below $output]
    }
  }
  if {!$below} {
    return [list $net]
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set ::clock_buffer BUFx12_ASAP7_75t_SL

# The clock tree step sources this file twice, once before clock_tree_synthesis and once after.
if {![info exists ::sram_clock_sources]} {
  # BEFORE THE TREE
  # The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, at 19.
  set_wire_rc -clock -layer M5

  # The tree builder puts macros on a tree of their own that arrives well ahead of the
  # registers, which costs hold buffers on every SRAM input. Take the SRAM clock pins off
  # now and hang each on the register tree next to it afterwards.
  set ::sram_clock_sources {}
  foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    dict set ::sram_clock_sources [$inst getName] [clock_source [$iterm getNet]]
    $iterm disconnect
  }

  # The west and east port registers get a branch of their own after the tree.
  set ::port_registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match west_* $name]} {
      set direction in
    } elseif {[string match east_* $name]} {
      set direction out
    } else {
      continue
    }
    foreach inst [port_registers [$bterm getNet] $direction] {
      dict lappend ::port_registers $name [$inst getName]
      [$inst findITerm CLK] disconnect
    }
  }

  # The clock gate wrapper instantiates the RVT ICGx1, 54 ps at SS on each gated branch. The
  # builder delays the free branch to match, so the SLVT twin takes about 30 ps off the whole tree.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx\d+_ASAP7_75t)_[LR]$} $master -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    }
  }

  # TREE SETTINGS
  # The step builds its clock_tree_synthesis call after this hook, and CTS_ARGS replaces the whole
  # list, so the cluster settings of config.mk are repeated here. SLVT buffers took 34 ps off the
  # register mean against LVT.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list $::clock_buffer -root_buf $::clock_buffer \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
} else {
  # AFTER THE TREE
  set ::sram_leaves {}
  dict for {name source} $::sram_clock_sources {
    set iterm [[$block findInst $name] findITerm clk]
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set net [nearest_register_net $x $y $source]
    if {$net eq ""} {
      utl::error FLW 7301 "No register on the $source tree for $name."
    }
    $iterm connect $net
    puts "Clock of $name hung on [$net getName]"

    # A fakeram clock pin loads 25 fF, about as much as the 20 registers of a leaf, and on the
    # grade's channel leaves it took the TT clock pin slew to 55.4 ps (run l64-first-pass). With
    # SRAM_OWN_LEAF set, the pin gets a leaf buffer of its own beside the one it was hung under.
    if {[info exists ::env(SRAM_OWN_LEAF)] && $::env(SRAM_OWN_LEAF)} {
      set leaf [own_branch [regsub -all {[^A-Za-z0-9]+} $name _]_sram [list $iterm] 1]
      if {$leaf eq ""} {
        utl::error FLW 7303 "No leaf buffer above the clock pin of $name."
      }
      lappend ::sram_leaves $leaf
      puts "Clock of $name on a leaf of its own, [$leaf getName]"
    }
  }
  unset ::sram_clock_sources

  # SINKS ABOVE THE LEAVES
  # The builder can hang a register on a tree net that also feeds tree buffers, a level or more
  # above the leaves: u_dump.dump_q[464] sat on clknet_3_5_0 of the dump gate's tree, 27 ps ahead of
  # the other dump registers at SS, and set the clk skew at 80.7 ps against 80 (run release-1.1).
  # Each such register moves to the leaf under that net whose buffer is nearest, in name order.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set feeds_buffers 1
      }
    }
    if {!$feeds_buffers || [llength $registers] == 0} {
      continue
    }
    set leaves [lsort -command compare_nets [leaf_nets_below $net]]
    foreach iterm [lsort -command compare_iterms $registers] {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance inf
      foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      puts "Clock of [[$iterm getInst] getName] moved from [$net getName] to the leaf [$best getName]"
    }
  }

  # The targets are nominal arrivals, so the derates stay off until the constraints are read again.
  unset_timing_derate
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set clk_pins [all_registers -edge_triggered -clock_pins -clock clk]
  set clk_mean [mean_arrival $clk_pins]
  puts "clk mean register arrival [format %.1f $clk_mean] ps"

  # LATE GATED BRANCHES AND SRAMS
  # The builder balances each gated tree on its own, and the dump gate's 240 registers came out 30 to
  # 58 ps after the clk mean (run route-flow). A gate whose registers, or an SRAM clock pin, arrive
  # more than 10 ps after the clk mean on average get a branch of their own, raised until they do not.
  set late_limit [expr {$clk_mean + 10}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
      set pins [branch_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[string match fakeram_* $master]} {
      set iterm [$inst findITerm clk]
      set pins [list [get_pins [$inst getName]/clk]]
    } else {
      continue
    }
    if {[llength $pins] == 0 || [mean_arrival $pins] <= $late_limit} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set head [own_branch $name [list $iterm] 2]
    if {$head eq ""} {
      continue
    }
    estimate_parasitics -placement
    set raised 0
    while {[mean_arrival $pins] > $late_limit && $raised < 3 && [raise_branch $head]} {
      incr raised
      estimate_parasitics -placement
    }
    # A raise moves a whole stage, and the dump gate's registers came out 81.0 ps before the latest
    # aclk register against the 80 ps skew target (run freeze-eco). A gate on its own branch whose
    # registers then lead the mean by more than 10 ps goes back to the LVT flavour of its footprint,
    # 8.5 ps slower at SS, where that keeps them within the late limit.
    if {[string match ICG*_SL $master] && [mean_arrival $pins] < $clk_mean - 10} {
      set slower [regsub {_SL$} $master _L]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      estimate_parasitics -placement
      if {[mean_arrival $pins] > $late_limit} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
      } else {
        puts "[$inst getName] back to $slower"
      }
    }
    puts "[$inst getName] on its own branch, its registers at [format %.1f [mean_arrival $pins]] ps"
  }

  # An SRAM leaf that a late branch has left without its pin goes.
  foreach leaf $::sram_leaves {
    set output [[$leaf findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      puts "[$leaf getName] left without a load, removed"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $output
    }
  }

  # NORTH PORT REGISTERS
  # Port budgets count from the mean, so the north registers get their own branch, raised until the
  # latest of them arrives at least 5 ps ahead of the mean. The margin covers repair and legalisation.
  set north_sinks {}
  set north_pins {}
  foreach bterm [$block getBTerms] {
    if {![string match north_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach inst [port_registers [$bterm getNet] out] {
      lappend north_sinks [$inst findITerm CLK]
      lappend north_pins [clock_pin [$inst getName]]
    }
  }
  # The sinks go in the order of their instance names. own_branch takes the first sink's leaf as
  # the branch point, and an order of object handles would follow their memory addresses.
  set head [own_branch north [lsort -unique -command compare_iterms $north_sinks] 2]
  estimate_parasitics -placement
  set raised 0
  while {[max_arrival $north_pins] > $clk_mean - 5 && $raised < 4 && [raise_branch $head]} {
    incr raised
    estimate_parasitics -placement
  }
  puts "North port registers on their own branch, [format %.1f [max_arrival $north_pins]] ps at the latest"

  # WEST AND EAST PORT BRANCH
  # One trunk carries the delay up to the port row and splits at the centre into two mirrored
  # arms, so only the arms are unshared between the two sides.
  foreach side {west east} {
    set x_total 0
    set y_total 0
    set count 0
    dict for {port names} $::port_registers {
      if {[string match ${side}_* $port]} {
        foreach name $names {
          lassign [[$block findInst $name] getLocation] x y
          incr x_total $x
          incr y_total $y
          incr count
        }
      }
    }
    dict set centroid $side [list [expr {$x_total / $count}] [expr {$y_total / $count}]]
  }
  lassign [dict get $centroid west] west_x west_y
  lassign [dict get $centroid east] east_x east_y
  set centre_x [expr {($west_x + $east_x) / 2}]
  set arm_y [expr {($west_y + $east_y) / 2}]
  set arm_length [expr {($east_x - $west_x) / 2}]

  set split_net [odb::dbNet_create $block clknet_port_split]
  $split_net setSigType CLOCK
  # The placer left w_frame in the middle of the block, 65 um from the other west registers. A
  # register that far from its arm hangs on the split net instead, so its wire does not slow the arm.
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach side {west east} sign {-1 1} {
    set arm_net [odb::dbNet_create $block clknet_port_$side]
    $arm_net setSigType CLOCK
    set arm_x [expr {$centre_x + $sign * $arm_length}]
    add_buffer clkbuf_port_$side $arm_x $arm_y $split_net $arm_net
    dict for {port names} $::port_registers {
      if {![string match ${side}_* $port]} {
        continue
      }
      foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {$side eq "west" && abs($x - $arm_x) + abs($y - $arm_y) > $reach} {
          [$inst findITerm CLK] connect $split_net
          puts "Clock of $name hung on [$split_net getName]"
        } else {
          [$inst findITerm CLK] connect $arm_net
        }
      }
    }
  }
  set clk_root [[$block findBTerm clk] getNet]
  add_buffer clkbuf_port_trunk_0 $centre_x $arm_y $clk_root $split_net

  set port_pins {}
  dict for {port names} $::port_registers {
    foreach name $names {
      lappend port_pins [clock_pin $name]
    }
  }

  # The trunk gets its delay next to the clk pin, up to the register mean.
  set ::trunk_stages 0
  grow_to $port_pins $clk_mean add_trunk_stage

  # The west arm carries more registers than the east one, and arrived 2.6 ps after it. The split
  # buffer moves west in 4 um steps until every west register leads its east partner.
  set split [$block findInst clkbuf_port_trunk_0]
  set shift [expr {4 * [$block getDbUnitsPerMicron]}]
  for {set step 0} {$step < 8 && [west_lead $::port_registers] < 1.0} {incr step} {
    lassign [$split getLocation] x y
    $split setLocation [expr {$x - $shift}] $y
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  puts "West port registers lead their east partners by at least [format %.1f [west_lead $::port_registers]] ps"
  unset ::port_registers

  # ACLK BALANCE
  # aclk has a twentieth of the sinks and a shorter tree. Stages at its root bring its registers
  # up to the clk mean, which keeps hold on the single-cycle crossings to a few buffers, but not
  # over 330 ps. The specification, section Clocking, caps insertion at 350 ps; the last stage can leave the
  # mean half a stage (10 ps) over its target, and the latest aclk register came out up to 5 ps after
  # the aclk mean. At 64 lags the clk mean estimated here read 359.2 ps against 320.2 ps routed, and
  # aclk grown to it reached 353.7 ps routed (run rc-ad6137a).
  set ::aclk_stages 0
  set aclk_target [expr {min($clk_mean, 330.0)}]
  grow_to [all_registers -edge_triggered -clock_pins -clock aclk] $aclk_target add_aclk_stage

  # Port budgets count from the mean clock arrival, which exists only now.
  set ::clock_tree_built 1
  source $::env(BLOCK_SDC_FILE)
  set_propagated_clock [all_clocks]

  # HOLD GUARD INTO THE SRAMS
  # The closure ECO repairs every SRAM input to 20 ps over the hold that registers get, because the
  # SRAM Liberty is a typical view only (constraints/tower_rwc.sdc). Repair here counts the same
  # 15 ps more hold uncertainty at the SRAM clock pins. The stage's constraints keep it, so the
  # repair after global routing counts it too.
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
  if {[llength $sram_clock_pins] != 6} {
    utl::error FLW 7311 "Found [llength $sram_clock_pins] SRAM clock pins, not 6."
  }
  set_clock_uncertainty -hold 25 $sram_clock_pins

  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # Tree and hold buffers come with their supply pins open.
  global_connect
}

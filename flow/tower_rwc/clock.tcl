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
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]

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
} else {
  # AFTER THE TREE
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
  }
  unset ::sram_clock_sources

  # Port budgets count from the mean clock arrival, which exists only now.
  set ::clock_tree_built 1
  source $::env(BLOCK_SDC_FILE)
  set_propagated_clock [all_clocks]

  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # Tree and hold buffers come with their supply pins open.
  global_connect
}

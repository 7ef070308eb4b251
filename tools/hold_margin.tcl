# Hold margin of the routed block at FF, in one mode: the worst hold slack into a register and into
# an SRAM input pin, each against its own floor. Sign-off judges hold at 0; the block keeps more:
# REGISTER_FLOOR (5 ps) between registers, for the few ps that the abutted pair reads worse inside
# an instance, and SRAM_FLOOR (20 ps) into the SRAMs, whose Liberty is a typical view only.
# It reads sign-off's netlist and FF parasitics of the block, so its figures are sign-off's.
#   MODE=func NETLIST=... SPEF=... LIB_FILES="..." sta -no_init -exit tools/hold_margin.tcl
source [file join [file dirname [info script]] script_inputs.tcl]

set mode [require MODE]
set netlist [require_file [require NETLIST]]
set spef [require_file [require SPEF]]
set register_floor [require REGISTER_FLOOR]
set sram_floor [require SRAM_FLOOR]
set constraints [list constraints/$mode.sdc constraints/tower_rwc.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend constraints $::env(EXTRA_SDC)
}
foreach file $constraints {
  require_file $file
}

suppress_msg 1212
foreach file [require LIB_FILES] {
  read_liberty $file
}
read_verilog $netlist
link_design [optional DESIGN tower_rwc]
read_spef $spef
set ::clock_tree_built 1
foreach file $constraints {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $spef

# ENDPOINTS
# SRAM inputs are every input pin of a fakeram instance but its clock; register endpoints are the
# data pins of every other register (D, SI, SE and the clock gates' enables).
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    lappend sram_pins $pin
  }
}
set register_pins {}
foreach pin [all_registers -data_pins] {
  if {![string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
if {[llength $sram_pins] == 0 || [llength $register_pins] == 0} {
  puts "FAIL $mode: [llength $sram_pins] SRAM input pins and [llength $register_pins] register data pins found"
  exit 1
}

proc worst_hold {pins} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count 1 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  return [list $worst $where]
}

set failures 0
foreach class {register sram} {
  set pins [set ${class}_pins]
  set floor [set ${class}_floor]
  lassign [worst_hold $pins] worst where
  if {$worst eq ""} {
    puts "FAIL $mode $class: no constrained hold path into [llength $pins] pins"
    incr failures
    continue
  }
  report_checks -to $pins -path_delay min -format full_clock_expanded -digits 1
  set verdict [expr {[ps $worst] >= $floor ? "PASS" : "FAIL"}]
  puts "$verdict $mode $class hold at FF: [ps $worst] ps (floor $floor ps) over [llength $pins] pins, $where"
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$failures} {
  puts "HOLD MARGIN FAIL in $mode: $failures"
  exit 1
}
puts "HOLD MARGIN PASS in $mode"

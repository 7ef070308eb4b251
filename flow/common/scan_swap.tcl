set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 7401 "The design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]

# SI goes to the ground net until the chains are stitched after placement. A tie cell driving
# every SI would pull all flops towards it in global placement, which ignores the ground net.
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

# SWAP
# scan_replace crashes on this kit, so each flop is rebuilt as its scan twin under its own name.
# DFFHQx4 has Q where every SDFH has QN only, so an inverter restores the output.
set swapped [dict create]
set kept [dict create]
set kept_names {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # The reset synchronisers keep their asynchronous flops, which have no scan twin.
  if {[regexp {^DFFASRHQNx[0-9]+_ASAP7_75t_} $master_name]} {
    dict incr kept $master_name
    lappend kept_names [$inst getName]
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^DFFHQN?x[0-9]+_ASAP7_75t_} $master_name]} {
    utl::error FLW 7402 "[$inst getName] is a $master_name, which has no scan twin here."
  }
  if {![regexp {^DFFHQ(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> inverted drive flavour]} {
    continue
  }

  set scan_name SDFHx${drive}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 7403 "$scan_name is not in the loaded libraries."
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }

  foreach pin {D CLK} {
    if {![dict exists $nets $pin]} {
      utl::error FLW 7405 "$name has no net on $pin."
    }
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $ground

  if {$inverted eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverter_master [$db findMaster INVx4_ASAP7_75t_$flavour]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
  }

  dict incr swapped "$master_name $scan_name"
}

# SUMMARY
set total 0
dict for {pair count} $swapped {
  puts "SCAN: $count [lindex $pair 0] swapped to [lindex $pair 1]"
  incr total $count
}
puts "SCAN: $total scan flops, SE on [$scan_enable getName], SI on [$ground getName] until stitching"
dict for {master_name count} $kept {
  puts "SCAN: $count $master_name kept without a scan twin"
}
foreach name $kept_names {
  puts "SCAN:   $name"
}
if {$total == 0} {
  utl::error FLW 7404 "No flop was swapped to a scan flop."
}

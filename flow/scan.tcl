proc scan_masters {} {
  return [dict values $::scan_map]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_map $master_name]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_map $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# A synchronizer's first stage samples another clock or a released reset: its data
# comes from a flop of another clock, or from a tie cell while its reset comes from a port.
proc synchronizer_first_stage {inst} {
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[[$source getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    set reset [[$inst findITerm RESET_B] getNet]
    return [expr {$reset ne "NULL" && [llength [$reset getBTerms]] > 0}]
  }
  set source_clock [$source findITerm CLK]
  if {$source_clock eq "NULL"} {
    return 0
  }
  return [expr {[clock_root $source_clock] ne [clock_root [$inst findITerm CLK]]}]
}

# Chains run east and west: a hop across a macro column would have to leave
# its pin channel and go round the column. Each chain goes out along the
# lower half of its band and back along the upper half.
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach flop [concat $out $back] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc stitch_chain {block index order} {
  set last [lindex $order end]
  if {[synchronizer_first_stage $last]} {
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $inst Q]
  }

  # take the tie off the scan output, keeping its port buffer
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $out_net
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  }
  if {$tie_net ne "NULL" && $tie_net ne $out_net && [llength [$tie_net getITerms]] == 1} {
    set tie [[net_driver $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  return [llength $order]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [scan_masters]} {
      continue
    }
    set box [$inst getBBox]
    set flop [list $inst [$box xCenter] [$box yCenter]]
    switch [clock_root [$inst findITerm CLK]] {
      clk_core { lappend core_flops $flop }
      clk_apb { lappend apb_flops $flop }
      default { error "scan: [$inst getName] has no clock port behind it" }
    }
  }

  # chains 0 to 14 in bands of equal count from south to north
  set core_chains [expr {$::scan_chains - 1}]
  set by_y [lsort -real -index 2 $core_flops]
  set total [llength $by_y]
  set lengths {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend lengths [stitch_chain $block $chain [serpentine [lrange $by_y $first $last]]]
  }
  lappend lengths [stitch_chain $block $::scan_apb_chain [serpentine $apb_flops]]
  puts "scan: chain lengths $lengths"
}

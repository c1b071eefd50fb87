set eco_dir [file dirname [file normalize [info script]]]
set ::env(LAYOUT_DIR) $::env(ECO_OUT)
source [file join $eco_dir .. flow setup.tcl]
set_thread_count $::env(ECO_THREADS)

set top alghero_ec
set eco_start $::env(ECO_START)
set eco_out $::env(ECO_OUT)
set cap_scales {slow 1.12 fast 0.88}
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The flow's estimates lower the via resistances tenfold. Extraction and
# the repair on extracted wires take the technology LEF's values.
proc restore_via_resistance {} {
  dict for {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc read_parasitics {folder} {
  dict for {corner scale} $::cap_scales {
    read_spef -corner $corner $folder/${::top}_$corner.spef
  }
}

proc report_round {name} {
  set report $::eco_out/$name.rpt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_timing_histogram -setup -num_bins 20 >> $report
  report_timing_histogram -hold -num_bins 20 >> $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_check_types -max_capacitance -max_slew -max_fanout -violators >> $report
  report_design_area >> $report
  puts "eco $name: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}

# start of a round
# Port budgets count from the mean clock arrival at the port registers, which
# the constraints take from the built tree only when told that it exists.
proc load_start {} {
  read_db $::eco_start/$::top.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  restore_via_resistance
  read_parasitics $::eco_start
}

# Registers and the clock network are kept as they are, so that no register
# moves and the tree stays as built. The network is traced from the clock
# ports through buffers, inverters and clock gates.
proc freeze_sequential_and_clocks {} {
  set registers [all_registers -cells]
  set_dont_touch $registers

  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_core clk_apb} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set tree_nets {}
  set tree_cells {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $tree_nets [$net getName]]} {
      continue
    }
    dict set tree_nets [$net getName] 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [regexp {lgcp} $master]
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {!$gate && ![regexp {_(buf|inv)_} $master]} {
        continue
      }
      dict set tree_cells [$inst getName] 1
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set ::clock_nets [dict keys $tree_nets]
  puts "eco: [llength $registers] registers, [dict size $tree_cells] clock tree cells and [dict size $tree_nets] clock nets kept"
}

proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that the repair left with their master go back to their place and
# are locked while the new and resized cells are legalized.
proc legalize_changes {cells_before} {
  set held {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr changed
      continue
    }
    lassign [dict get $cells_before $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
      continue
    }
    if {$status in {PLACED}} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $changed new or resized cells legalized, [llength $held] cells held"
}

# Clock wiring on Metal1 and Metal2 and their vias, the layers from which
# cell pins are reached, as x spans for each cell row.
proc clock_wiring_by_row {} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_base [lindex [$row getOrigin] 1]
  set pin_layers {Metal1 Metal2}
  set spans [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach name $::clock_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $pin_layers} {
        continue
      }
      set first [expr {([$shape yMin] - $row_base) / $row_height}]
      set last [expr {([$shape yMax] - $row_base) / $row_height}]
      for {set index $first} {$index <= $last} {incr index} {
        dict lappend spans $index [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return [list $row_base $row_height $spans]
}

# clock wiring within half a routing pitch of a cell of the given master at
# the given origin
proc clock_wiring_beside {wiring master location} {
  lassign $wiring row_base row_height spans
  lassign $location x y
  set margin 240
  set x0 [expr {$x - $margin}]
  set x1 [expr {$x + [$master getWidth] + $margin}]
  set first [expr {($y - $row_base) / $row_height}]
  set last [expr {($y + [$master getHeight] - 1 - $row_base) / $row_height}]
  set beside {}
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $spans $index]} {
      continue
    }
    foreach span [dict get $spans $index] {
      if {[lindex $span 0] <= $x1 && [lindex $span 1] >= $x0} {
        lappend beside [list $index {*}$span]
      }
    }
  }
  return $beside
}

# The router moves clock wires to reach the pins of a cell that grew or
# arrived beside them. A resized or moved cell that comes beside clock
# wiring that it was not beside before goes back to its old size and place,
# and a new buffer beside clock wiring is removed; the rest are legalized
# again until none is left.
proc keep_clear_of_clock_wiring {cells_before} {
  set wiring [clock_wiring_by_row]
  set db [ord::get_db]
  set taken_back 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set resized {}
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $cells_before $name]} {
        if {[llength [clock_wiring_beside $wiring $master [$inst getLocation]]] > 0} {
          if {![regexp {_(buf|dlygate)} [$master getName]]} {
            error "eco: new cell $name ([$master getName]) beside clock wiring is no buffer"
          }
          lappend added $name
        }
        continue
      }
      lassign [dict get $cells_before $name] old_name old_location old_orient
      if {[$master getName] eq $old_name && [$inst getLocation] eq $old_location} {
        continue
      }
      set old_master [$db findMaster $old_name]
      set before [clock_wiring_beside $wiring $old_master $old_location]
      foreach span [clock_wiring_beside $wiring $master [$inst getLocation]] {
        if {$span ni $before} {
          lappend resized [list $inst $old_master $old_location $old_orient]
          break
        }
      }
    }
    if {[llength $resized] == 0 && [llength $added] == 0} {
      break
    }
    foreach change $resized {
      lassign $change inst old_master old_location old_orient
      $inst swapMaster $old_master
      $inst setLocation {*}$old_location
      $inst setOrient $old_orient
    }
    if {[llength $added] > 0} {
      remove_buffers {*}$added
    }
    incr taken_back [expr {[llength $resized] + [llength $added]}]
    legalize_changes $cells_before
  }
  if {$pass == 4} {
    error "eco: changes beside clock wiring still left after $pass passes"
  }
  puts "eco: $taken_back changes beside clock wiring taken back"
}

# Each net whose pins changed, or whose cells are new, resized or moved,
# loses its wires, so that the router draws it again.
proc destroy_changed_wires {cells_before nets_before} {
  set cells_after [snapshot_cells]
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched 0
    set pins {}
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {![dict exists $cells_before $inst_name]} {
        set touched 1
      } elseif {[lrange [dict get $cells_before $inst_name] 0 2] ne [lrange [dict get $cells_after $inst_name] 0 2]} {
        set touched 1
      }
    }
    if {!$touched && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins])} {
      set touched 1
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  return $destroyed
}

# end of a round: route the touched nets, fill, write and time the result
proc finish_round {} {
  global eco_out top platform_dir sram_dir macro_masters fill_cells antenna_diode

  detailed_route -output_drc $eco_out/route_drc.rpt -droute_end_iter 64 -verbose 0
  check_antennas -report_file $eco_out/antenna.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  write_db $eco_out/$top.odb
  write_def $eco_out/$top.def
  write_verilog $eco_out/$top.v
  write_sdc $eco_out/$top.sdc

  # layouts of the cells and macros merged into the routed DEF
  set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
  set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  foreach master $macro_masters {
    lappend gds_files $sram_dir/gds/$master.gds
    lappend lef_files $sram_dir/lef/$master.lef
  }
  exec klayout -zz -rd def_file=$eco_out/$top.def -rd gds_out=$eco_out/$top.gds \
    -rd layer_map=$platform_dir/sg13g2.map -rd lefs=[join $lef_files ,] \
    -rd cells=[join $gds_files ,] -rd allow_empty=$::gds_allow_empty \
    -r [file join $::eco_dir .. flow stream.py] >@ stdout 2>@ stderr

  # each corner on its own extraction
  dict for {corner scale} $::cap_scales {
    extract_parasitics -ext_model_file $::eco_start/${top}_$corner.rules
    write_spef $eco_out/${top}_$corner.spef
    file copy -force $::eco_start/${top}_$corner.rules $eco_out/${top}_$corner.rules
  }
  read_parasitics $eco_out
  report_round after
}

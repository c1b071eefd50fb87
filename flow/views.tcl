source [file join [file dirname [info script]] settings.tcl]

set constraints_dir [file join [file dirname [file normalize [info script]]] .. constraints]
set database $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top alghero_ec
set revision $::env(VIEWS_REVISION)
set_thread_count $::env(VIEWS_THREADS)

# cell and SRAM Liberty, and capacitance against the nominal rules
set view_corners {
  slow_1p08V_125C {slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m55C 0.88}
}

proc read_kit_views {corner} {
  global platform_dir sram_dir macro_masters view_corners
  set sram_suffix [lindex [dict get $view_corners $corner] 0]
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
  }
}

switch $step {
  abstract {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  }

  sdc {
    # Each mode as sign-off reads it, with port budgets taken from the built
    # and extracted tree. The model SDC is the functional one with scan_en left free, so
    # that the models carry the shift arcs as well.
    set mode $::env(VIEWS_MODE)
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters {
      read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
    read_db $database
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    set ::clk_core_period $::env(VIEWS_PERIOD)
    if {$mode eq "model"} {
      read_sdc $constraints_dir/func.sdc
      unset_case_analysis [get_ports scan_en]
    } else {
      read_sdc $constraints_dir/$mode.sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${top}_$mode.sdc.written

    # The timing model would count an input's driving cell into every arc
    # from that port, so the hand-off SDC leaves the drivers to the chip.
    set in [open $views_dir/${top}_$mode.sdc.written]
    set out [open $views_dir/${top}_$mode.sdc w]
    while {[gets $in line] >= 0} {
      if {![string match "set_driving_cell*" $line]} {
        puts $out $line
      }
    }
    close $in
    close $out
    file delete $views_dir/${top}_$mode.sdc.written
  }

  corner {
    set corner $::env(VIEWS_CORNER)
    lassign [dict get $view_corners $corner] sram_suffix cap_scale

    # one corner a session, so that no view takes another corner's clock tree delays
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach master $macro_masters {
      read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_db $database

    # The saved database holds the tenfold lower via resistances that the
    # flow estimates with. Restore the technology LEF's values before extraction.
    set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $via_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # corner rules: coupling and ground capacitance scaled, resistance kept
    set rules $views_dir/$corner.rules
    set in [open $platform_dir/rcx_patterns.rules]
    set out [open $rules w]
    set scaled 0
    while {[gets $in line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "Metal"} {
        set scaled [expr {"RESOVER" ni $words}]
      } elseif {$scaled && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
        lassign $words distance coupling ground resistance
        set line "$distance [expr {$coupling * $cap_scale}] [expr {$ground * $cap_scale}] $resistance"
      }
      puts $out $line
    }
    close $in
    close $out

    extract_parasitics -ext_model_file $rules
    write_spef $views_dir/${top}_$corner.spef
    read_spef $views_dir/${top}_$corner.spef

    read_sdc $views_dir/${top}_model.sdc
    report_worst_slack -max
    report_worst_slack -min
    # the library name tells the revision
    write_timing_model -library_name ${top}_${revision}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  }

  check_abstract {
    # the abstract with the three models, one corner each
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $views_dir/$top.lef
    define_corners {*}[dict keys $view_corners]
    foreach corner [dict keys $view_corners] {
      read_liberty -corner $corner $views_dir/${top}_$corner.lib
    }

    # abstract size, supply layers and pin sides
    set master [[ord::get_db] findMaster $top]
    set width [$master getWidth]
    set height [$master getHeight]
    puts "lef $top: [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"
    set lef_pins {}
    set sides {north 0 south 0 east 0 west 0}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        puts "lef supply [$mterm getName]: [lsort -unique $layers]"
        continue
      }
      lappend lef_pins [$mterm getName]
      set box [$mterm getBBox]
      if {[$box yMax] >= $height} {
        dict incr sides north
      } elseif {[$box yMin] <= 0} {
        dict incr sides south
      } elseif {[$box xMax] >= $width} {
        dict incr sides east
      } else {
        dict incr sides west
      }
    }
    puts "lef pins: [llength $lef_pins], $sides"

    # the same signal pins in the abstract and every model
    foreach corner [dict keys $view_corners] {
      set lib_pins {}
      foreach port [get_lib_pins -of_objects [get_lib_cells ${top}_${revision}_$corner/$top]] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} {
          lappend lib_pins [$port name]
        }
      }
      puts "lib $corner: [llength $lib_pins] pins"
      if {[lsort $lef_pins] ne [lsort $lib_pins]} {
        error "the LEF and the Liberty of $corner have different pins"
      }
    }

    # one instance of the block, timed through its model at each corner
    set wrapper [open $views_dir/check_top.v w]
    puts $wrapper "module check_top (clk_core, m_axi_arvalid, m_axi_rvalid);"
    puts $wrapper "  input clk_core;"
    puts $wrapper "  output m_axi_arvalid;"
    puts $wrapper "  input m_axi_rvalid;"
    puts $wrapper "  $top u_block (.clk_core(clk_core), .m_axi_arvalid(m_axi_arvalid), .m_axi_rvalid(m_axi_rvalid));"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $views_dir/check_top.v
    link_design check_top
    create_clock -name clk_core -period $::env(VIEWS_PERIOD) [get_ports clk_core]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk_core [get_ports m_axi_rvalid]
    set_output_delay 0 -clock clk_core [get_ports m_axi_arvalid]
    foreach corner [dict keys $view_corners] {
      foreach {port delay} {m_axi_arvalid max m_axi_arvalid min m_axi_rvalid max m_axi_rvalid min} {
        if {$port eq "m_axi_arvalid"} {
          set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay -corner $corner] 0]
        } else {
          set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -corner $corner] 0]
        }
        if {$path eq ""} {
          error "no $delay path through $port at $corner"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts "lib $corner: $port $delay arrival [format %.3f $arrival] ns, slack [format %.3f [get_property $path slack]] ns"
      }
    }
  }

  check_netlist {
    # the netlist with each mode's SDC, on the kit's slow views
    read_kit_views slow_1p08V_125C
    read_verilog $::env(VIEWS_NETLIST)
    link_design $top
    read_sdc $views_dir/${top}_$::env(VIEWS_MODE).sdc

    # every check but missing input delays: the two resets are asynchronous
    # and are bounded by a maximum delay instead
    check_setup -verbose -no_clock -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
    puts "sdc $::env(VIEWS_MODE): [llength [all_clocks]] clocks, [llength [all_registers]] registers"
  }
}

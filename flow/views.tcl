source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top alghero_ec
set_thread_count $::env(VIEWS_THREADS)

# cell and SRAM Liberty, and capacitance against the nominal rules
set view_corners {
  slow_1p08V_125C {slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m55C 0.88}
}

switch $step {
  abstract {
    read_db $layout_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  }

  check {
    set corner $::env(VIEWS_CORNER)
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $views_dir/$top.lef
    read_liberty $views_dir/${top}_$corner.lib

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

    # the same signal pins in both views
    set lib_pins {}
    foreach port [get_lib_pins -of_objects [get_lib_cells ${top}_$corner/$top]] {
      if {![$port is_bus] && ![$port is_pwr_gnd]} {
        lappend lib_pins [$port name]
      }
    }
    puts "lib $corner: [llength $lib_pins] pins"
    if {[lsort $lef_pins] ne [lsort $lib_pins]} {
      error "the LEF and the Liberty of $corner have different pins"
    }

    # one instance of the block, timed through its model
    set wrapper [open $views_dir/check_$corner.v w]
    puts $wrapper "module check_top (clk_core, m_axi_arvalid, m_axi_rvalid);"
    puts $wrapper "  input clk_core;"
    puts $wrapper "  output m_axi_arvalid;"
    puts $wrapper "  input m_axi_rvalid;"
    puts $wrapper "  $top u_block (.clk_core(clk_core), .m_axi_arvalid(m_axi_arvalid), .m_axi_rvalid(m_axi_rvalid));"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $views_dir/check_$corner.v
    link_design check_top
    create_clock -name clk_core -period 6.45 [get_ports clk_core]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk_core [get_ports m_axi_rvalid]
    set_output_delay 0 -clock clk_core [get_ports m_axi_arvalid]
    foreach {port delay} {m_axi_arvalid max m_axi_arvalid min m_axi_rvalid max m_axi_rvalid min} {
      if {[get_property [get_ports $port] direction] eq "output"} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
      } else {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts "lib $corner: $port $delay arrival [format %.3f $arrival] ns, slack [format %.3f [get_property $path slack]] ns"
    }
  }

  corner {
    set corner $::env(VIEWS_CORNER)
    lassign [dict get $view_corners $corner] sram_suffix cap_scale

    # one corner a session, so that no view takes another corner's clock tree delays
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach master $macro_masters {
      read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
    }
    read_db $layout_dir/6_final.odb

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

    read_sdc $::env(VIEWS_SDC)
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  }
}

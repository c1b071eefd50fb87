set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set results $::env(LAYOUT_DIR)
file mkdir $results
set_thread_count $threads

# technology and cells
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}

# timing corners
define_corners {*}[dict keys $corners]
dict for {corner suffixes} $corners {
  lassign $suffixes cell_suffix sram_suffix
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
}

# The flow times clk_core at the later revision's period, while sign-off
# keeps the base one. scan_en is left free so that the shift paths get hold
# repair and the enable gets a buffer tree.
proc read_constraints {} {
  global platform_dir dont_use_cells clock_target
  set ::clk_core_period $clock_target
  read_sdc $::env(LAYOUT_SDC)
  # Scan enable is left free so that shift paths get hold repair. Scan mode
  # is left free too: in shift mode it passes each reset pin through the
  # synchronizer's bypass to every register of its clock, a path that the
  # constraints bound at 6.0 ns and that the functional mode alone hides.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  source $platform_dir/setRC.tcl

  # The trunk runs wide on the upper layers, and the platform's clock wire
  # values put its taps 0.3 ns apart where routing put them 0.1 ns apart.
  # Clock wires are read at what the routed clock nets measured instead.
  set_wire_rc -clock -resistance $::clock_wire_resistance -capacitance $::clock_wire_capacitance
  set_dont_use $dont_use_cells

  # tool-specific settings, if the make include names any
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}

# Hold into the SRAMs gets a wider margin than the registers: their input
# hold is near a nanosecond at the slow corner.
proc set_sram_hold_margin {} {
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $sram_clocks
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints
}

proc save_stage {name {def 0}} {
  write_db $::results/$name.odb
  if {$def} {
    write_def $::results/$name.def
  }
}

proc report_stage {name} {
  set report $::results/$name.rpt
  report_tns > $report
  report_wns >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay max -digits 3 >> $report
  report_checks -path_delay min -digits 3 >> $report
  report_design_area >> $report
  puts "stage $name: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.1f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  report_design_area
}

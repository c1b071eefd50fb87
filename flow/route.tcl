source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info procs route_clock_trunk] ne ""} {
  route_clock_trunk [get_nets {clock_spine_* clock_trunk_* clock_tap_*}] $trunk_layers
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $results/5_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin

# Hold delay cells in front of the macros can cost their inputs setup (a
# slow edge at one output buffer pin left it 0.19 ns short), so both
# repairs run once more.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route
save_stage 5_global_route

detailed_route -output_drc $results/5_route_drc.rpt -droute_end_iter 64 -verbose 0

# Sign-off extracts the routed design with the LEF's via resistances, which
# setRC.tcl lowers tenfold for the estimates, and reads the kit's rules with
# 12% more capacitance at the slow corner and 12% less at the fast one.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc write_scaled_rules {source target factor} {
  set in [open $source]
  set out [open $target w]
  set scaled 0
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "Metal"} {
      set scaled [expr {"RESOVER" ni $words}]
    } elseif {$scaled && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      lassign $words distance coupling ground resistance
      set line "$distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $resistance"
    }
    puts $out $line
  }
  close $in
  close $out
}

set rules $platform_dir/rcx_patterns.rules
set cap_scales {slow 1.12 fast 0.88}
dict for {corner scale} $cap_scales {
  write_scaled_rules $rules $results/5_route_$corner.rules $scale
}

# The incremental route after the last repairs can leave paths short again
# (0.38 ns in chroma), so the routed design is repaired once more where the
# make include gives a step for it. Setup and load limits are repaired on the
# slow corner's wires, because on nominal wires long nets read under 290 fF
# that sign-off reads at up to 326 fF (limit 300 fF). Hold follows on the
# fast corner's wires. Its delay cells can load long nets past their limits
# again, so the first pass is repeated.
if {[info procs repair_routed] ne ""} {
  set slow_extraction [list -ext_model_file $results/5_route_slow.rules]
  repair_routed $slow_extraction setup
  repair_routed [list -ext_model_file $results/5_route_fast.rules] hold
  repair_routed $slow_extraction setup
}
check_antennas -report_file $results/5_antenna.rpt
save_stage 5_route

# routed timing, each corner on its own extraction
dict for {corner scale} $cap_scales {
  extract_parasitics -ext_model_file $results/5_route_$corner.rules
  write_spef $results/5_route_$corner.spef
}
dict for {corner scale} $cap_scales {
  read_spef -corner $corner $results/5_route_$corner.spef
}
report_check_types -max_capacitance -max_slew -max_fanout -violators > $results/5_route_limits.rpt
report_stage 5_route

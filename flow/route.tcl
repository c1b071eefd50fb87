source [file join [file dirname [info script]] setup.tcl]
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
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

# The incremental route after the last repairs can leave paths short again
# (0.38 ns in chroma, on extracted wires), so timing is repaired once more
# on the routed design where the make include gives a step for it.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
if {[info procs repair_routed] ne ""} {
  repair_routed $extraction
}
check_antennas -report_file $results/5_antenna.rpt
save_stage 5_route

# routed timing, on extracted wires
extract_parasitics {*}$extraction
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_stage 5_route

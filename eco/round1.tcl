source [file join [file dirname [info script]] common.tcl]
load_start
report_round before

freeze_sequential_and_clocks
set cells_before [snapshot_cells]
set nets_before [snapshot_nets]

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Setup on the extracted wires of the routed base, by sizing, buffering,
# cloning and pin swaps only. The base meets 6.45 ns by +0.037 ns on the
# flow's extraction, and the round aims at 0.3 ns. The edge cache's macro
# inputs, which pass through the delay cells of the macro's input hold, are
# the worst paths of the base.
repair_timing -setup -setup_margin 0.3 -sequence {size buffer unbuffer swap clone} -skip_last_gasp

legalize_changes $cells_before
keep_clear_of_clock_wiring $cells_before
destroy_changed_wires $cells_before $nets_before
global_route -end_incremental
finish_round

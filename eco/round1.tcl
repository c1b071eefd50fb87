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
# cloning and pin swaps only. The base already meets 6.45 ns by +0.160 ns
# on the flow's extraction, so an aim of 0.1 ns finds nothing to do and
# leaves the revision identical to its base. The round aims at 0.3 ns:
# the endpoints below it are the edge cache's macro inputs, the descriptor
# skid and the fetch write registers, few enough that the margin comes at
# a small share of the 5% instance limit.
repair_timing -setup -setup_margin 0.3 -sequence {size buffer unbuffer swap clone} -skip_last_gasp

legalize_changes $cells_before
destroy_changed_wires $cells_before $nets_before
global_route -end_incremental
finish_round

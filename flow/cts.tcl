source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# The SRAMs stay on the register tree, so their clock arrives with the
# capture registers at their pins.
# Leaf clusters are kept to 60 um so that none straddles a macro: one of
# 100 um around the output buffer was routed round it as 1,052 um of wire
# and broke the 150 ps clock slew limit at three register pins.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter 60 -max_sink_slew 0.15 {*}$cts_options
set_propagated_clock [all_clocks]

# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

estimate_parasitics -placement
repair_timing -setup

set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
save_stage 4_cts

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

source $flow_dir/clock_top.tcl

# The leaves under each tap, one tree a net. Leaf clusters are kept to
# 60 um so that none straddles a macro: one of 100 um around the output
# buffer was routed round it as 1,052 um of wire and broke the 150 ps clock
# slew limit at three register pins. Left to choose, the tree builder drove
# the clusters with buf_8 and buf_16, which took the routed design over its
# 72% utilization limit, so the clusters get buf_4 and the levels above them
# buf_8 at most.
set leaf_nets [concat [lmap net $listed {$net getName}] clk_apb]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_max_diameter 60 -max_sink_slew 0.15 {*}$cts_options
set_propagated_clock [all_clocks]
source $flow_dir/clock_balance.tcl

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

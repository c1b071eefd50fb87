# libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set threads 8

# floorplan
set core_width 2645.28
set core_height 1890.00
set core_margin 10.0
# Each band is sized from the placed cell area of the units that it holds,
# at band_density, and is at least as tall as its pins need.
set band_density 0.70
set north_band_cells 646600.0
set south_band_cells 124700.0
set north_band_least 150.0
set south_band_least 110.0
set pin_channel 110.0
set column_inset 20.0
set lane_width 20.0
set pair_gap 16.0
set macro_halo 4.0
set status_map_channel 40.0

# power grid
set rail_width 0.44
set strap_metal5_width 2.0
set strap_metal5_pitch 20.0
set strap_top_width 2.2
set strap_top_pitch 75.6

# placement
set place_density 0.62
set max_placed_utilization 0.72

# scan
set scan_chains 16
set scan_apb_chain 15
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# clock tree and repair
set clock_target 6.45
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_leaf_slew 0.12
set cts_options {}
set hold_margin 0.05
set hold_uncertainty 0.05
set sram_hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set trunk_layers Metal4-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*}

# clock top: trunk, taps and the leaves' grid
set clock_gate_cell sg13g2_slgcp_1
set clock_trunk_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_8
set clock_match_cell sg13g2_buf_1
set clock_gated_cell sg13g2_buf_8
set clock_gate_leaf_cell sg13g2_buf_4
# span (width plus height) of the registers behind one gate, a free cluster's
set clock_gate_spread 80.0
set clock_free_cell sg13g2_buf_8
set clock_macro_cell sg13g2_buf_8
# The lead is measured without derate, and the 5% derate below the tap
# takes about 0.06 ns of it on the read path at the slow corner.
set clock_macro_lead 0.10
set clock_macro_step 0.07
set clock_macro_slow_cell sg13g2_buf_4
set clock_macro_passes 8
set clock_trunk_ways 16
set clock_repeater_distance 600.0
set tap_sinks 512
set clock_grid_centre {4 6}
set clock_grid_north {8 2}
set clock_grid_south {3 1}
set clock_balance_passes 3
set clock_pad_least 0.065
set clock_wire_resistance 6.5e-4
set clock_wire_capacitance 1.7e-4
set clock_pad_cell sg13g2_buf_8
# A pad that drives only the next pad is a buf_1, at about a sixth of a
# buf_8's clock power.
set clock_pad_chain_cell sg13g2_buf_1
set clock_pad_delay 0.11

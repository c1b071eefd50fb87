set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# north: fabric port over the fetch band
set axi_start [expr {round(0.15 * $die_width)}]
set axi_end [expr {round(0.85 * $die_width)}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region top:$axi_start-$axi_end

# west: scheduler ports beside the order unit, above the status map, so that
# their wires need not pass the map in the strip along the core edge
set status_map [lindex [get_cells -filter "ref_name == RM_IHPSG13_1P_256x16_c2_bm_bist" *] 0]
set map_box [[sta::sta_to_db_inst $status_map] getBBox]
set scheduler_start [expr {round([ord::dbu_to_microns [$map_box yMax]] + 10)}]
set scheduler_end [expr {round($die_height - 30)}]
set_io_pin_constraint -pin_names [get_ports {desc_* cpl_*}] -region left:$scheduler_start-$scheduler_end

# south: APB and the register file west of centre, clocks and resets at the centre
set apb_start [expr {round(0.30 * $die_width)}]
set apb_end [expr {round(0.45 * $die_width)}]
set_io_pin_constraint -pin_names [get_ports apb_*] -region bottom:$apb_start-$apb_end
set clock_start [expr {round(0.46 * $die_width)}]
set clock_end [expr {round(0.54 * $die_width)}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_apb rst_core_n rst_apb_n}] -region bottom:$clock_start-$clock_end
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out* scan_en scan_mode}] -region bottom:*

place_pins -hor_layers Metal3 -ver_layers Metal2 -exclude right:* -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

set apb_outside [at_mean_arrival clk_apb]

# APB slave and interrupt
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 9.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 9.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan chain 15
set scan_budget [expr {0.4 * [get_property [get_clocks clk_apb] period]}]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# The APB reset is asserted asynchronously and released through its own
# reset_sync. Its wire is bounded like the core reset's, and hold means
# nothing for an asynchronous assertion.
if {[info exists ::synthesis]} {
    set_input_delay 0.0 -clock clk_apb [get_ports rst_apb_n]
} else {
    set_max_delay -ignore_clock_latency -from [get_ports rst_apb_n] 6.0
    set_false_path -hold -from [get_ports rst_apb_n]
}

set core_outside [at_mean_arrival clk_core]

# fabric
set fabric_in [get_ports -filter "direction == input" m_axi_*]
set fabric_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 4.2 $fabric_in
set_input_delay {*}$core_outside -min 0.0 $fabric_in
set_output_delay {*}$core_outside -max 4.2 $fabric_out
set_output_delay {*}$core_outside -min 0.0 $fabric_out

# frame scheduler
set scheduler_in [get_ports -filter "direction == input" {desc_* cpl_*}]
set scheduler_out [get_ports -filter "direction == output" {desc_* cpl_*}]
set_input_delay {*}$core_outside -max 2.9 $scheduler_in
set_input_delay {*}$core_outside -min 0.0 $scheduler_in
set_output_delay {*}$core_outside -max 2.9 $scheduler_out
set_output_delay {*}$core_outside -min 0.0 $scheduler_out

# scan chains 0 to 14
set scan_budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# The core reset is asserted asynchronously and released through reset_sync
# (straight to the registers while scan_mode bypasses it). Its wire is bounded
# to one core period, and hold means nothing for an asynchronous assertion.
# Synthesis takes it as a plain input instead: with the exception it counts
# every register enable behind the reset as untimed and infers no clock gate.
if {[info exists ::synthesis]} {
    set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
} else {
    set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 6.0
    set_false_path -hold -from [get_ports rst_core_n]
}

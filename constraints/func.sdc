# The flow sets clk_core_period (or CLK_CORE_PERIOD in its environment) to
# 6.45 ns, so that placement, the clock tree and repair aim at the 155 MHz
# revision. Sign-off reads this file without either and times the base
# revision at 6.666 ns.
if {![info exists ::clk_core_period]} {
    if {[info exists ::env(CLK_CORE_PERIOD)]} {
        set ::clk_core_period $::env(CLK_CORE_PERIOD)
    } else {
        set ::clk_core_period 6.666
    }
}

create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

# functional use: no shift, reset synchronizers in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Synthesis also needs the two timed, for the reason given at the core reset.
if {[info exists ::synthesis]} {
    set_input_delay 0.0 -clock clk_core [get_ports {scan_en scan_mode}]
}

source [file join [file dirname [info script]] common.sdc]

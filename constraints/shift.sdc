# scan shift at 25 MHz on both clock ports
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]

# shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

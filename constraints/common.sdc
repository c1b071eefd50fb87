set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board side of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers, so
# the helper must come after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

set constraints [file dirname [info script]]
source [file join $constraints clk_core.sdc]
source [file join $constraints clk_apb.sdc]
source [file join $constraints crossings.sdc]

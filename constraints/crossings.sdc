set bridge u_regfile.u_apb_bridge

# clk_core and clk_apb have no phase relation. Each crossing below is bounded
# without clock latency, so that its wire stays short whatever the trees do,
# and has no hold check, which means nothing between unrelated clocks. The
# 6.0 ns bound is under the 6.45 ns core period, so held data settles before
# the synchronized strobe that qualifies it can be seen.

# APB request into the core synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_cells $bridge.u_sync_request.stage*] 6.0
set_false_path -hold -from [get_clocks clk_apb] -to [get_cells $bridge.u_sync_request.stage*]

# Address, write data and direction are held from before the request rises
# until the acknowledge returns, and the core reads them only in the cycle
# after the request synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $bridge.access_*] -to [get_clocks clk_core] 6.0
set_false_path -hold -from [get_cells $bridge.access_*] -to [get_clocks clk_core]

# acknowledge into the APB synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells $bridge.u_sync_acknowledge.stage*] 6.0
set_false_path -hold -from [get_clocks clk_core] -to [get_cells $bridge.u_sync_acknowledge.stage*]

# Read data is held from the edge that raises the acknowledge, and PRDATA is
# enabled only after the acknowledge synchronizer and one more APB edge. The
# bound of one APB period includes the port's 9 ns output budget.
set_max_delay -ignore_clock_latency -from [get_cells $bridge.read_data_held*] -to [get_ports apb_prdata*] 20.0
set_false_path -hold -from [get_cells $bridge.read_data_held*] -to [get_ports apb_prdata*]

# The core reset clears the first stage of the core-running synchronizer at
# once, so that a core reset of any length is seen on the APB side.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells $bridge.core_running_stage*] 6.0
set_false_path -hold -from [get_clocks clk_core] -to [get_cells $bridge.core_running_stage*]

# registered interrupt level into the APB synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells $bridge.u_sync_irq.stage*] 6.0
set_false_path -hold -from [get_clocks clk_core] -to [get_cells $bridge.u_sync_irq.stage*]

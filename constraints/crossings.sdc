# ====================================================================
# crossings.sdc   Paths between asynchronous clocks and reset pins
# ====================================================================

# The acknowledge level and read data cross to reg_clk through a two-stage
# synchronizer with the data held; bound them to one core_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
# The request level, address and write data cross to core_clk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
# The clocks are asynchronous, so no hold relation exists into reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Nor into core_clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The reset pins are asserted asynchronously and reach only the reset
# synchronizers (and their bypass in test); bound them to one core_clk period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $core_period
# An asynchronous pin has no hold relation with either clock.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

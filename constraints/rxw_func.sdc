# ====================================================================
# rxw_func.sdc   Functional mode of rxw
# ====================================================================

set constraints [file dirname [info script]]
set mode        func
set core_period 678.17
set reg_period  10000.0

source $constraints/clocks.sdc

# --------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------
# Ports and crossings
# --------------------------------------------------------------------

source $constraints/electrical.sdc
source $constraints/derates.sdc

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference  [at_mean_arrival reg_clk]

source $constraints/front_end.sdc
source $constraints/fft.sdc
source $constraints/channel_estimation.sdc
source $constraints/register_port.sdc
source $constraints/test_ports.sdc
source $constraints/crossings.sdc

# ====================================================================
# rxw_shift.sdc   Scan shift mode of rxw
# ====================================================================

set constraints [file dirname [info script]]
set mode        shift
set core_period 10000.0
set reg_period  10000.0

source $constraints/clocks.sdc

# --------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset pins reach the logic directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

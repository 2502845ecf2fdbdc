# ====================================================================
# channel_estimation.sdc   Subcarriers to channel estimation (north)
# ====================================================================

set channel_estimation [get_ports ce_*]

set_output_delay {*}$core_reference -max 340 $channel_estimation
set_output_delay {*}$core_reference -min 0   $channel_estimation

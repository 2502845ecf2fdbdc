# ====================================================================
# front_end.sdc   Samples from the digital front end (south)
# ====================================================================

set front_end [get_ports fe_*]

set_input_delay {*}$core_reference -max 305 $front_end
set_input_delay {*}$core_reference -min 0   $front_end

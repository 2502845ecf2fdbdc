# ====================================================================
# register_port.sdc   Register-port handshake on reg_clk (west)
# ====================================================================

set register_inputs  [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]

set_input_delay  {*}$reg_reference -max 4000 $register_inputs
set_input_delay  {*}$reg_reference -min 0    $register_inputs

set_output_delay {*}$reg_reference -max 4000 $register_outputs
set_output_delay {*}$reg_reference -min 0    $register_outputs

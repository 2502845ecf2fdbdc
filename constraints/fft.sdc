# ====================================================================
# fft.sdc   FFT issue and return (east)
# ====================================================================

set fft_issue  [get_ports fi_*]
set fft_return [get_ports fr_*]

set_output_delay {*}$core_reference -max 441 $fft_issue
set_output_delay {*}$core_reference -min 0   $fft_issue

set_input_delay  {*}$core_reference -max 441 $fft_return
set_input_delay  {*}$core_reference -min 0   $fft_return

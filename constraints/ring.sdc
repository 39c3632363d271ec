# Register ring, south edge

set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 8000 [get_ports ring_in]
set_input_delay {*}$outside -min 0 [get_ports ring_in]
set_output_delay {*}$outside -max 8000 [get_ports ring_out]
set_output_delay {*}$outside -min 0 [get_ports ring_out]

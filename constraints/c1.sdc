# C1 decoder, east edge

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $c1_budget [get_ports c1_ready]
set_input_delay {*}$outside -min 0 [get_ports c1_ready]

set c1_outputs [get_ports {c1_valid c1_data[*] c1_erase[*] c1_track[*] c1_segment[*] c1_last}]
set_output_delay {*}$outside -max $c1_budget $c1_outputs
set_output_delay {*}$outside -min 0 $c1_outputs

# Buffer manager pass-through, north in and south out

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $pass_in_budget [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max $pass_out_budget [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

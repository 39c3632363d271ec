# Read channel, west edge

set outside [at_mean_arrival clk]
set read_channel [get_ports {rc_valid rc_track[*] rc_soft[*] rc_mark rc_mark_pos[*] rc_dropout}]
set_input_delay {*}$outside -max $read_channel_budget $read_channel
set_input_delay {*}$outside -min 0 $read_channel

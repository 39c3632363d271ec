# Scan chains, south edge

# Chains 0 to 14 hold the core flops and chain 15 the ring_clk flops. Each
# scan port gets half the period of its own clock, in every mode, so that no
# chain end is left unconstrained.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set outside [at_mean_arrival clk]
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set_input_delay {*}$outside -max $half_period [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $half_period [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

set outside [at_mean_arrival ring_clk]
set half_period [expr {[get_property [get_clocks ring_clk] period] / 2}]
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

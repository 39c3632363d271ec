# Clock domain crossings and asynchronous resets

# clk and ring_clk are asynchronous, so no clock relation times these paths.
# Each one is bounded at the functional period of clk, the shorter clock, in
# every mode, which keeps the wire into a synchronizer short. Hold has no
# meaning on them.
set crossing_bound $core_period

# Core reset
# rst_n gets a nominal input delay on clk only so that its path starts from a
# clock. The maximum delay below is its real bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set core_reset_first [get_pins u_core_reset_sync.sync_first*/D]
# rst_n is asynchronous and only reaches the first stage of its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# No hold relation exists between an asynchronous input and clk.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# Ring reset
# ring_rst_n gets a nominal input delay on ring_clk only so that its path
# starts from a clock. The maximum delay below is its real bound.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set ring_reset_first [get_pins u_ring_reset_sync.sync_first*/D]
# ring_rst_n is asynchronous and only reaches the first stage of its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
# No hold relation exists between an asynchronous input and ring_clk.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# The same pin also enters clk, where it keeps ring requests out while the
# ring side is in reset.
set ring_state_first [get_pins u_ring.u_ring_state_sync.sync_first*/D]
# ring_rst_n only reaches the first stage of this synchronizer in clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_state_first
# No hold relation exists between an asynchronous input and clk.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_state_first

# Ring request into the core
set request_first [get_pins u_ring.u_request_sync.sync_first*/D]
# The four-phase request enters clk through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_first
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $request_first

# Core acknowledge into the ring
set acknowledge_first [get_pins u_ring.u_acknowledge_sync.sync_first*/D]
# The acknowledge enters ring_clk through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# Core reset state into the ring
set core_state_first [get_pins u_ring.u_core_reset_sync.sync_first*/D]
# The synchronized core reset enters ring_clk through a two-flop synchronizer,
# so the frame engine can refuse accesses while the core is in reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_state_first
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to $core_state_first

# Held request fields
set request_fields [get_cells {u_ring.u_frame.request_write* u_ring.u_frame.request_address* u_ring.u_frame.request_data*}]
# Address, data and write flag are loaded with the request and held until the
# acknowledge returns. The core side loads them no earlier than two clk
# periods after the request reaches its synchronizer, so a bound of one
# period leaves a period of margin.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Held response fields
set response_fields [get_cells {u_ring.u_registers.response_refused* u_ring.u_registers.response_data*}]
# The response is loaded with the acknowledge and held until the request
# falls, and a core reset clears it only while no request is up. The ring side
# reads it only after the synchronized acknowledge, at least one ring_clk
# period later.
set_max_delay $crossing_bound -ignore_clock_latency -from $response_fields -to [get_clocks ring_clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from $response_fields -to [get_clocks ring_clk]

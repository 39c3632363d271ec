# Turmeric-IDR: what every grade and revision shares

# Port environment, as constraints/environment.sdc sets it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# SRAMs of the kit
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x256"

# Clock domain crossings
# Scan shift is not searched for crossings, since it only shifts the chains,
# which keep core and ring_clk flops apart.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "active-low asynchronous resets from outside pins, each into a two-flop synchronizer in its own clock domain (u_core_reset_sync, u_ring_reset_sync); ring_rst_n also into a synchronizer in clk (u_ring.u_ring_state_sync) that keeps ring requests out of the core while the ring side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_frame.request$*"]
to = ["u_ring.u_request_sync.sync_first*"]
modes = ["func"]
reason = "four-phase request from the ring frame engine into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.acknowledge$*"]
to = ["u_ring.u_acknowledge_sync.sync_first*"]
modes = ["func"]
reason = "four-phase acknowledge from the core register side into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_second*"]
to = ["u_ring.u_core_reset_sync.sync_first*"]
modes = ["func"]
reason = "the synchronized core reset, into ring_clk, so that the frame engine refuses accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_frame.request_write*", "u_ring.u_frame.request_address*", "u_ring.u_frame.request_data*"]
modes = ["func"]
reason = "address, data and write flag, loaded with the request and held until the acknowledge returns; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.response_refused*", "u_ring.u_registers.response_data*"]
modes = ["func"]
reason = "response, loaded with the acknowledge and held until the request falls, since a core reset clears it only while no request is up; the ring side loads it only on the synchronized acknowledge"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan links out of the early clock branch of pass-through stage one, transparent while the launching leaf's clock is low, so that the next flop captures the bit only after the falling edge (flow/scan_order.tcl); D and Q stand on the scan path alone, which scan_en holds out of the functional mode"

# Scan is added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and stitched again in clock leaf order after the clock tree; the RTL ties scan_out low"

# Bump sites of the power grid, written by 'make power-sources' from
# build/turmeric_idr/pdn/power_sources.toml (flow/pdn.tcl)
[power]
sources.VDD = [["M9", 12.160, 14.660], ["M9", 12.160, 64.660], ["M9", 12.160, 114.660], ["M9", 12.160, 164.660], ["M9", 68.160, 14.660], ["M9", 68.160, 64.660], ["M9", 68.160, 114.660], ["M9", 68.160, 164.660], ["M9", 116.160, 14.660], ["M9", 116.160, 64.660], ["M9", 116.160, 114.660], ["M9", 116.160, 164.660], ["M9", 164.160, 14.660], ["M9", 164.160, 64.660], ["M9", 164.160, 114.660], ["M9", 164.160, 164.660], ["M9", 212.160, 14.660], ["M9", 212.160, 64.660], ["M9", 212.160, 114.660], ["M9", 212.160, 164.660]]
sources.VSS = [["M9", 40.160, 39.660], ["M9", 40.160, 89.660], ["M9", 40.160, 139.660], ["M9", 88.160, 39.660], ["M9", 88.160, 89.660], ["M9", 88.160, 139.660], ["M9", 136.160, 39.660], ["M9", 136.160, 89.660], ["M9", 136.160, 139.660], ["M9", 192.160, 39.660], ["M9", 192.160, 89.660], ["M9", 192.160, 139.660]]

# Share of the static drop
# The controller's grid takes 0.5% of the 3% per rail, so the block keeps to 2.5%.
[[goal]]
figure = "ir_drop_pct"
max = 2.5

# Release 1.5: cell area at most 1% above release 1.4's 6,024.00 um2
[[goal]]
figure = "cell_area_um2"
max = 6084.0

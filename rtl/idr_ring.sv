// Register ring node
// The frame engine runs on ring_clk and the register side on clk. They meet through a
// four-phase request and acknowledge, each passing a synchronizer, while the address,
// data and write flag are held on the ring side and the response on the core side.
module idr_ring
  import idr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_n_pin,
  input  logic        scan_en,

  // Serial ring
  input  logic        ring_in,
  output logic        ring_out,

  // Register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] bmu_read_data,
  input  logic [31:0] realign_read_data,

  // Configuration
  output logic [3:0]  cfg_seg_blocks,
  output logic [1:0]  cfg_sync_blocks,
  output logic [2:0]  cfg_weak_conf,
  output logic [3:0]  cfg_weak_count,
  output logic [3:0]  cfg_ins_penalty,
  output logic [3:0]  cfg_del_penalty,

  // Status events and queue fill
  input  logic        event_out_of_window,
  input  logic        event_overrun,
  input  logic        event_queue_full,
  input  logic        event_no_path,
  input  logic        event_lost_saturated,
  input  logic        event_length_saturated,
  input  logic [4:0]  queue_count
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_core;
  logic        ring_running_core;
  logic        request_taken;

  logic        acknowledge;
  logic        response_refused;
  logic [31:0] response_data;
  logic        acknowledge_ring;
  logic        core_in_reset_ring;

  // Ring clock side
  idr_ring_frame u_frame (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .core_in_reset    (core_in_reset_ring),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge_ring),
    .response_refused (response_refused),
    .response_data    (response_data)
  );

  idr_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  idr_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (reset),
    .q   (core_in_reset_ring)
  );

  // Core clock side
  idr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // Until the ring side has been reset its request flop holds a power-up
  // value, so the core takes no request while the ring reset pin is low.
  idr_sync u_ring_state_sync (
    .clk (clk),
    .d   (ring_reset_n_pin),
    .q   (ring_running_core)
  );

  assign request_taken = request_core && ring_running_core;

  idr_ring_registers u_registers (
    .clk                    (clk),
    .reset                  (reset),
    .request                (request_taken),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge            (acknowledge),
    .response_refused       (response_refused),
    .response_data          (response_data),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .bmu_read_data          (bmu_read_data),
    .realign_read_data      (realign_read_data),
    .cfg_seg_blocks         (cfg_seg_blocks),
    .cfg_sync_blocks        (cfg_sync_blocks),
    .cfg_weak_conf          (cfg_weak_conf),
    .cfg_weak_count         (cfg_weak_count),
    .cfg_ins_penalty        (cfg_ins_penalty),
    .cfg_del_penalty        (cfg_del_penalty),
    .event_out_of_window    (event_out_of_window),
    .event_overrun          (event_overrun),
    .event_queue_full       (event_queue_full),
    .event_no_path          (event_no_path),
    .event_lost_saturated   (event_lost_saturated),
    .event_length_saturated (event_length_saturated),
    .queue_count            (queue_count)
  );

endmodule

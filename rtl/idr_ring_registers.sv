// Register ring node, core side
// A synchronized request from the frame engine becomes one cycle on the register bus,
// and the read data of all units, ORed, is held with the acknowledge until the request
// falls. A core reset never cuts an exchange short: a request that has not reached the
// bus, or whose bus cycle meets the reset, is answered as refused, and an answer once
// given stays until the request falls. So an access is performed exactly when the frame
// leaves served.
module idr_ring_registers
  import idr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Handshake from the frame engine
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        response_refused,
  output logic [31:0] response_data,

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

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_QUEUE = 8'h03;

  localparam logic [31:0] ID_VALUE = 32'h5449_0000 | 32'(DRIFT_MAX);
  localparam int STATUS_BITS = 6;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_COLLECT,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;

  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_events;
  logic [STATUS_BITS-1:0] status_clear;
  logic [4:0]             queue_fill;
  logic [31:0]            config_value;
  logic [31:0]            own_read_value;
  logic [31:0]            own_read_data;
  logic                   own_write;

  // Handshake and bus master
  // The reset clears the handshake only while no request is up, so that the
  // frame engine, which waits for every answer, never takes a cleared one.
  always_ff @(posedge clk) begin
    if (reset && !request) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      response_refused <= 1'b0;
      response_data <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request && reset) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_refused <= 1'b1;
            response_data <= '0;
          end else if (request) begin
            core_state <= CORE_ACCESS;
            reg_valid <= 1'b1;
            reg_write <= request_write;
            reg_address <= request_address;
            reg_write_data <= request_data;
          end
        end

        // A bus cycle that meets the reset changes no register
        CORE_ACCESS: begin
          reg_valid <= 1'b0;
          if (reset) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_refused <= 1'b1;
            response_data <= '0;
          end else begin
            core_state <= CORE_COLLECT;
          end
        end

        CORE_COLLECT: begin
          core_state <= CORE_ACKNOWLEDGE;
          acknowledge <= 1'b1;
          response_refused <= 1'b0;
          response_data <= own_read_data | bmu_read_data | realign_read_data;
        end

        default: begin
          if (!request) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Own registers
  assign own_write = reg_valid && reg_write;

  assign config_value = {8'd0, cfg_del_penalty, cfg_ins_penalty, cfg_weak_count, 1'b0, cfg_weak_conf, 2'd0, cfg_sync_blocks, cfg_seg_blocks};

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_seg_blocks <= 4'd15;
      cfg_sync_blocks <= 2'd1;
      cfg_weak_conf <= 3'd2;
      cfg_weak_count <= 4'd3;
      cfg_ins_penalty <= 4'd6;
      cfg_del_penalty <= 4'd6;
    end else if (own_write && reg_address == ADDRESS_CONFIG) begin
      cfg_seg_blocks <= reg_write_data[3:0];
      cfg_sync_blocks <= reg_write_data[5:4];
      cfg_weak_conf <= reg_write_data[10:8];
      cfg_weak_count <= reg_write_data[15:12];
      cfg_ins_penalty <= reg_write_data[19:16];
      cfg_del_penalty <= reg_write_data[23:20];
    end
  end

  // Sticky status
  // Events are registered at the boundary, and a set in the cycle of a clear wins.
  assign status_clear = (own_write && reg_address == ADDRESS_STATUS) ? reg_write_data[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_events <= '0;
      status <= '0;
      queue_fill <= '0;
    end else begin
      status_events <= {event_length_saturated, event_lost_saturated, event_no_path, event_queue_full, event_overrun, event_out_of_window};
      status <= (status & ~status_clear) | status_events;
      queue_fill <= queue_count;
    end
  end

  // Read data
  always_comb begin
    case (reg_address)
      ADDRESS_ID: own_read_value = ID_VALUE;
      ADDRESS_CONFIG: own_read_value = config_value;
      ADDRESS_STATUS: own_read_value = 32'(status);
      ADDRESS_QUEUE: own_read_value = 32'(queue_fill);
      default: own_read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      own_read_data <= '0;
    end else begin
      own_read_data <= (reg_valid && !reg_write) ? own_read_value : '0;
    end
  end

endmodule

// Register ring frame engine
// Every ring bit runs through a line of 48 stages, so it leaves exactly 48 ring_clk
// cycles after it entered. When the last bit of a frame reaches the first stage the
// whole frame is in the line and is decoded; a frame with hop 0 and status 00 raises a
// four-phase request to the core side, and the answer is written into the data and
// status fields as the frame leaves the line. The core side answers every request,
// across a core reset too, so a raised request always waits for that answer. The hop
// field of every frame leaves decremented, stopping at 0.
module idr_ring_frame
  import idr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Serial ring
  input  logic        ring_in,
  output logic        ring_out,

  // Core state, synchronized
  input  logic        core_in_reset,

  // Handshake to the core side
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_refused,
  input  logic [31:0] response_data
);

  localparam int LINE_STAGES = 48;
  localparam int FRAME_BITS = 46;
  localparam int COUNT_BITS = 6;

  // Frame field positions in the line when the last bit is in stage 0
  localparam int STATUS_LOW = 0;
  localparam int DATA_LOW = 2;
  localparam int ADDRESS_LOW = 34;
  localparam int WRITE_POSITION = 42;
  localparam int HOP_LOW = 43;

  // Frame bit numbers on the way out
  localparam int HOP_FIRST = 1;
  localparam int HOP_SECOND = 2;
  localparam int DATA_FIRST = 12;
  localparam int DATA_LAST = 43;
  localparam int STATUS_FIRST = 44;
  localparam int STATUS_SECOND = 45;

  typedef enum logic [1:0] {
    OUTCOME_PENDING,
    OUTCOME_SERVED,
    OUTCOME_REFUSED
  } outcome_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_t;

  logic [LINE_STAGES-1:0] line;
  logic                   outgoing_bit;

  logic                  receive_active;
  logic [COUNT_BITS-1:0] receive_count;
  logic                  frame_start;
  logic                  frame_complete;
  logic                  frame_at_exit;

  logic                  send_active;
  logic [COUNT_BITS-1:0] send_index;

  logic [1:0]  incoming_hop;
  logic [1:0]  incoming_status;
  logic        incoming_addressed;
  logic        core_available;

  logic        frame_addressed;
  logic        frame_read;
  logic [1:0]  frame_hop;
  outcome_t    frame_outcome;
  logic [31:0] read_data;

  handshake_t  handshake_state;
  logic [4:0]  data_offset;

  // Frame position
  assign frame_start = !receive_active && line[0];
  assign frame_complete = receive_active && (receive_count == COUNT_BITS'(FRAME_BITS - 1));
  assign frame_at_exit = receive_active && (receive_count == COUNT_BITS'(LINE_STAGES - 2));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      receive_active <= 1'b0;
      receive_count <= '0;
    end else if (frame_start) begin
      receive_active <= 1'b1;
      receive_count <= COUNT_BITS'(1);
    end else if (receive_active) begin
      receive_count <= receive_count + COUNT_BITS'(1);
      if (frame_at_exit) begin
        receive_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      send_active <= 1'b0;
      send_index <= '0;
    end else if (frame_at_exit) begin
      send_active <= 1'b1;
      send_index <= COUNT_BITS'(1);
    end else if (send_active) begin
      send_index <= send_index + COUNT_BITS'(1);
      if (send_index == COUNT_BITS'(FRAME_BITS - 1)) begin
        send_active <= 1'b0;
      end
    end
  end

  // Frame decode
  assign incoming_hop = line[HOP_LOW +: 2];
  assign incoming_status = line[STATUS_LOW +: 2];
  assign incoming_addressed = (incoming_hop == 2'd0) && (incoming_status == 2'b00);
  assign core_available = !core_in_reset && !acknowledge && (handshake_state == HANDSHAKE_IDLE);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_addressed <= 1'b0;
      frame_read <= 1'b0;
      frame_hop <= 2'd0;
    end else if (frame_complete) begin
      frame_addressed <= incoming_addressed;
      frame_read <= !line[WRITE_POSITION];
      frame_hop <= (incoming_hop == 2'd0) ? 2'd0 : incoming_hop - 2'd1;
    end
  end

  // Handshake and outcome
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      handshake_state <= HANDSHAKE_IDLE;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      frame_outcome <= OUTCOME_PENDING;
      read_data <= '0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (frame_complete && incoming_addressed) begin
            if (core_available) begin
              handshake_state <= HANDSHAKE_REQUEST;
              request <= 1'b1;
              request_write <= line[WRITE_POSITION];
              request_address <= line[ADDRESS_LOW +: 8];
              request_data <= line[DATA_LOW +: 32];
              frame_outcome <= OUTCOME_PENDING;
            end else begin
              frame_outcome <= OUTCOME_REFUSED;
            end
            read_data <= '0;
          end
        end

        HANDSHAKE_REQUEST: begin
          if (acknowledge) begin
            handshake_state <= HANDSHAKE_RELEASE;
            request <= 1'b0;
            frame_outcome <= response_refused ? OUTCOME_REFUSED : OUTCOME_SERVED;
            read_data <= response_refused ? '0 : response_data;
          end
        end

        default: begin
          if (!acknowledge) begin
            handshake_state <= HANDSHAKE_IDLE;
          end
          if (frame_complete && incoming_addressed) begin
            frame_outcome <= OUTCOME_REFUSED;
            read_data <= '0;
          end
        end
      endcase
    end
  end

  // Outgoing fields
  assign data_offset = 5'(COUNT_BITS'(DATA_LAST) - send_index);

  // A frame whose access has not finished when its data leaves goes out refused; this
  // only happens when clk runs slower than four times ring_clk.
  always_comb begin
    outgoing_bit = line[LINE_STAGES-2];
    if (send_active) begin
      if (send_index == COUNT_BITS'(HOP_FIRST)) begin
        outgoing_bit = frame_hop[1];
      end else if (send_index == COUNT_BITS'(HOP_SECOND)) begin
        outgoing_bit = frame_hop[0];
      end else if (frame_addressed) begin
        if (send_index >= COUNT_BITS'(DATA_FIRST) && send_index <= COUNT_BITS'(DATA_LAST)) begin
          if (frame_read) begin
            outgoing_bit = (frame_outcome == OUTCOME_SERVED) && read_data[data_offset];
          end
        end else if (send_index == COUNT_BITS'(STATUS_FIRST)) begin
          outgoing_bit = (frame_outcome != OUTCOME_SERVED);
        end else if (send_index == COUNT_BITS'(STATUS_SECOND)) begin
          outgoing_bit = (frame_outcome == OUTCOME_SERVED);
        end
      end
    end
  end

  // Delay line
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      line <= '0;
    end else begin
      line <= {outgoing_bit, line[LINE_STAGES-3:0], ring_in};
    end
  end

  assign ring_out = line[LINE_STAGES-1];

endmodule

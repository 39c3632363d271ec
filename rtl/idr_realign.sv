// Realigner
// Segment jobs are taken one at a time and in order. The traced bit pairs of a decoded
// job are gathered into whole bytes with their flags and written into the byte buffer
// at the byte's grid position, which undoes the reverse order of the traceback. Each
// job first sends its lost segments as erasures, then its decoded bytes or its erased
// segments, eight bytes to a beat, into a two-beat output buffer.
module idr_realign
  import idr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Segment jobs
  input  logic                   seg_valid,
  output logic                   seg_ready,
  input  logic                   seg_decode,
  input  logic [2:0]             seg_track,
  input  logic [LOST_BITS-1:0]   seg_lost,
  input  logic                   seg_out_of_window,
  input  logic                   seg_no_path,
  input  logic [LENGTH_BITS-1:0] seg_length,

  // Traced stream
  input  logic                   trace_valid,
  input  logic [STEP_BITS-1:0]   trace_step,
  input  logic [1:0]             trace_bit,
  input  logic [1:0]             trace_slip,
  input  logic [1:0]             trace_weak,
  input  logic [1:0]             trace_zero,
  input  logic                   trace_last,

  // Configuration
  input  logic [3:0]             cfg_seg_blocks,
  input  logic [1:0]             cfg_sync_blocks,
  input  logic [3:0]             cfg_weak_count,

  // Register bus
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_address,
  input  logic [31:0]            reg_write_data,
  output logic [31:0]            reg_read_data,

  // C1 port
  output logic                   c1_valid,
  input  logic                   c1_ready,
  output logic [63:0]            c1_data,
  output logic [7:0]             c1_erase,
  output logic [2:0]             c1_track,
  output logic [7:0]             c1_segment,
  output logic                   c1_last,

  output logic                   event_no_path
);

  localparam int ROWS = 15;
  localparam int LANES = 8;
  localparam int ROW_BITS = 4;
  localparam int BYTE_INDEX_BITS = 7;
  localparam int SLIP_TOTAL_BITS = 11;
  localparam int COUNTER_BITS = 16;
  localparam int TAG_BITS = 8;
  localparam int BEATS_IN_FLIGHT = 2;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_NEXT,
    SEND_WAIT_TRACE,
    SEND_BEATS
  } send_state_t;

  // Traced stream at the boundary
  logic                         input_valid;
  logic [STEP_BITS-2:0]         input_pair;
  logic [1:0]                   input_bit;
  logic [1:0]                   input_slip;
  logic [1:0]                   input_weak;
  logic [1:0]                   input_zero;
  logic                         input_last;

  // Byte assembly
  logic [1:0]                   pair_in_byte;
  logic                         byte_first;
  logic                         byte_complete;
  logic [7:0]                   gather_data;
  logic                         gather_change;
  logic [3:0]                   gather_weak;
  logic                         gather_zero;
  logic [7:0]                   gather_data_next;
  logic                         gather_change_next;
  logic [3:0]                   gather_weak_next;
  logic                         gather_zero_next;

  // Byte write stages
  logic                         byte_valid;
  logic [BYTE_INDEX_BITS-1:0]   byte_index;
  logic [7:0]                   byte_data;
  logic                         byte_change;
  logic                         byte_weak_erase;
  logic                         byte_last;
  logic [ROWS-1:0]              write_row;
  logic [LANES-1:0]             write_lane;
  logic [7:0]                   write_data;
  logic                         write_change;
  logic                         write_weak_erase;
  logic                         write_last;
  logic                         trace_done;

  // Slip count of the segment
  logic [SLIP_TOTAL_BITS-1:0]   slip_total;
  logic                         slip_update;

  // Job and segment sequencing
  send_state_t                  send_state;
  logic                         job_take;
  logic [2:0]                   job_track;
  logic [LOST_BITS-1:0]         job_lost;
  logic                         job_decode;
  logic                         job_no_path;
  logic [LENGTH_BITS-1:0]       job_length;
  logic                         segment_erased;
  logic                         segment_lost;
  logic [ROW_BITS-1:0]          beat_row;
  logic                         beat_last;
  logic                         beat_issue;
  logic [TAG_BITS-1:0]          segment_tag;
  logic [TAG_BITS-1:0]          track_tag [TRACKS];
  logic [LENGTH_BITS-1:0]       half_length;
  logic [LENGTH_BITS-1:0]       full_length;

  // Beat in flight
  logic [1:0]                   beats_held;
  logic                         beat_valid;
  logic                         beat_erased;
  logic [ROWS-1:0]              beat_row_select;
  logic                         beat_next_inside;
  logic [2:0]                   beat_track;
  logic [TAG_BITS-1:0]          beat_tag;
  logic                         beat_segment_last;
  logic [63:0]                  row_data;
  logic [LANES-1:0]             row_erase;
  logic                         beat_taken;

  // Counters
  logic                         erased_update;
  logic [2:0]                   erased_track;
  logic [COUNTER_BITS-1:0]      slips [TRACKS];
  logic [COUNTER_BITS-1:0]      erased [TRACKS];
  logic [COUNTER_BITS:0]        slips_sum;
  logic [TRACKS-1:0]            slips_clear;
  logic [TRACKS-1:0]            erased_clear;

  // Traced stream at the boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_pair <= '0;
      input_bit <= '0;
      input_slip <= '0;
      input_weak <= '0;
      input_zero <= '0;
      input_last <= 1'b0;
    end else begin
      input_valid <= trace_valid;
      input_pair <= trace_step[STEP_BITS-1:1];
      input_bit <= trace_bit;
      input_slip <= trace_slip;
      input_weak <= trace_weak;
      input_zero <= trace_zero;
      input_last <= trace_valid && trace_last;
    end
  end

  // Byte assembly
  // The traceback runs newest first, so the pair with steps 6 and 7 of a byte opens it
  // and the pair with steps 0 and 1 completes it.
  assign pair_in_byte = input_pair[1:0];
  assign byte_first = (pair_in_byte == 2'd3);
  assign byte_complete = (pair_in_byte == 2'd0);

  always_comb begin
    gather_data_next = byte_first ? 8'd0 : gather_data;
    gather_data_next[7 - 2 * pair_in_byte] = input_bit[0];
    gather_data_next[6 - 2 * pair_in_byte] = input_bit[1];
    gather_change_next = (!byte_first && gather_change) || (input_slip != 2'b00);
    gather_weak_next = (byte_first ? 4'd0 : gather_weak) + 4'(input_weak[0]) + 4'(input_weak[1]);
    gather_zero_next = (!byte_first && gather_zero) || (input_zero != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_data <= '0;
      gather_change <= 1'b0;
      gather_weak <= '0;
      gather_zero <= 1'b0;
    end else if (input_valid) begin
      gather_data <= gather_data_next;
      gather_change <= gather_change_next;
      gather_weak <= gather_weak_next;
      gather_zero <= gather_zero_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_valid <= 1'b0;
      byte_index <= '0;
      byte_data <= '0;
      byte_change <= 1'b0;
      byte_weak_erase <= 1'b0;
      byte_last <= 1'b0;
    end else begin
      byte_valid <= input_valid && byte_complete;
      byte_last <= input_valid && input_last;
      if (input_valid && byte_complete) begin
        byte_index <= input_pair[STEP_BITS-2:2];
        byte_data <= gather_data_next;
        byte_change <= gather_change_next;
        byte_weak_erase <= (gather_weak_next > cfg_weak_count) || gather_zero_next;
      end
    end
  end

  // Byte write decode
  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      write_lane <= '0;
      write_data <= '0;
      write_change <= 1'b0;
      write_weak_erase <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_row <= byte_valid ? (ROWS'(1) << byte_index[BYTE_INDEX_BITS-1:3]) : '0;
      write_lane <= LANES'(1) << byte_index[2:0];
      write_data <= byte_data;
      write_change <= byte_change;
      write_weak_erase <= byte_weak_erase;
      write_last <= byte_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      trace_done <= 1'b0;
    end else if (job_take) begin
      trace_done <= 1'b0;
    end else if (write_last) begin
      trace_done <= 1'b1;
    end
  end

  idr_byte_buffer #(
    .ROWS  (ROWS),
    .LANES (LANES)
  ) u_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write_row        (write_row),
    .write_lane       (write_lane),
    .write_data       (write_data),
    .write_change     (write_change),
    .write_weak_erase (write_weak_erase),
    .read_row         (beat_row_select),
    .read_next_inside (beat_next_inside),
    .read_data        (row_data),
    .read_erase       (row_erase)
  );

  // Slip count of the segment
  always_ff @(posedge clk) begin
    if (reset) begin
      slip_total <= '0;
      slip_update <= 1'b0;
    end else begin
      slip_update <= input_valid && input_last;
      if (job_take) begin
        slip_total <= '0;
      end else if (input_valid) begin
        slip_total <= slip_total + SLIP_TOTAL_BITS'(input_slip[0]) + SLIP_TOTAL_BITS'(input_slip[1]);
      end
    end
  end

  // Job and segment sequencing
  assign seg_ready = (send_state == SEND_IDLE);
  assign job_take = seg_valid && seg_ready;
  assign half_length = LENGTH_BITS'({cfg_seg_blocks, 5'd0});
  assign full_length = LENGTH_BITS'({cfg_seg_blocks, 6'd0});
  assign beat_last = (beat_row == cfg_seg_blocks - 4'd1);
  assign beat_issue = (send_state == SEND_BEATS) && (beats_held < 2'(BEATS_IN_FLIGHT));

  // An out-of-window job counts its length down by L per erased segment while at
  // least L/2 is left, which sends round(R / L) segments with halves rounded up. Any
  // other job that is not decoded starts at L and so sends exactly one.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      job_track <= '0;
      job_lost <= '0;
      job_decode <= 1'b0;
      job_no_path <= 1'b0;
      job_length <= '0;
      segment_erased <= 1'b0;
      segment_lost <= 1'b0;
      beat_row <= '0;
      segment_tag <= '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (seg_valid) begin
            send_state <= SEND_NEXT;
            job_track <= seg_track;
            job_lost <= seg_lost;
            job_decode <= seg_decode;
            job_no_path <= seg_no_path;
            if (seg_decode) begin
              job_length <= '0;
            end else if (seg_out_of_window) begin
              job_length <= seg_length;
            end else begin
              job_length <= full_length;
            end
            segment_tag <= track_tag[seg_track];
          end
        end

        SEND_NEXT: begin
          beat_row <= ROW_BITS'(cfg_sync_blocks);
          if (job_lost != '0) begin
            send_state <= SEND_BEATS;
            segment_erased <= 1'b1;
            segment_lost <= 1'b1;
          end else if (job_decode) begin
            send_state <= SEND_WAIT_TRACE;
            segment_erased <= 1'b0;
            segment_lost <= 1'b0;
          end else if (job_length >= half_length) begin
            send_state <= SEND_BEATS;
            segment_erased <= 1'b1;
            segment_lost <= 1'b0;
          end else begin
            send_state <= SEND_IDLE;
          end
        end

        SEND_WAIT_TRACE: begin
          if (trace_done) begin
            send_state <= SEND_BEATS;
          end
        end

        default: begin
          if (beat_issue) begin
            beat_row <= beat_row + ROW_BITS'(1);
            if (beat_last) begin
              send_state <= SEND_NEXT;
              segment_tag <= segment_tag + TAG_BITS'(1);
              if (segment_lost) begin
                job_lost <= job_lost - LOST_BITS'(1);
              end else if (segment_erased) begin
                job_length <= (job_length >= full_length) ? job_length - full_length : '0;
              end else begin
                job_decode <= 1'b0;
              end
            end
          end
        end
      endcase
    end
  end

  // Segment tags
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < TRACKS; t++) begin
        track_tag[t] <= '0;
      end
    end else if (beat_issue && beat_last) begin
      track_tag[job_track] <= segment_tag + TAG_BITS'(1);
    end
  end

  // Beat in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      beats_held <= '0;
      beat_valid <= 1'b0;
      beat_erased <= 1'b0;
      beat_row_select <= '0;
      beat_next_inside <= 1'b0;
      beat_track <= '0;
      beat_tag <= '0;
      beat_segment_last <= 1'b0;
    end else begin
      beats_held <= beats_held + 2'(beat_issue) - 2'(beat_taken);
      beat_valid <= beat_issue;
      if (beat_issue) begin
        beat_erased <= segment_erased;
        beat_row_select <= ROWS'(1) << beat_row;
        beat_next_inside <= !beat_last;
        beat_track <= job_track;
        beat_tag <= segment_tag;
        beat_segment_last <= beat_last;
      end
    end
  end

  idr_c1_skid u_skid (
    .clk          (clk),
    .reset        (reset),
    .push_valid   (beat_valid),
    .push_data    (beat_erased ? 64'd0 : row_data),
    .push_erase   (beat_erased ? 8'hFF : row_erase),
    .push_track   (beat_track),
    .push_segment (beat_tag),
    .push_last    (beat_segment_last),
    .beat_taken   (beat_taken),
    .c1_ready     (c1_ready),
    .c1_valid     (c1_valid),
    .c1_data      (c1_data),
    .c1_erase     (c1_erase),
    .c1_track     (c1_track),
    .c1_segment   (c1_segment),
    .c1_last      (c1_last)
  );

  // Counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      erased_update <= 1'b0;
      erased_track <= '0;
      event_no_path <= 1'b0;
    end else begin
      erased_update <= beat_issue && beat_last && segment_erased;
      erased_track <= job_track;
      event_no_path <= beat_issue && beat_last && segment_erased && !segment_lost && job_no_path;
    end
  end

  // SLIPS and ERASED
  // A register write clears the counter whatever the data, and wins over an update in
  // the same cycle.
  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      slips_clear[t] = reg_valid && reg_write && reg_address == (8'h08 + 8'(t));
      erased_clear[t] = reg_valid && reg_write && reg_address == (8'h10 + 8'(t));
    end
  end

  assign slips_sum = {1'b0, slips[job_track]} + (COUNTER_BITS + 1)'(slip_total);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < TRACKS; t++) begin
        slips[t] <= '0;
        erased[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        if (slips_clear[t]) begin
          slips[t] <= '0;
        end else if (slip_update && job_track == 3'(t)) begin
          slips[t] <= slips_sum[COUNTER_BITS] ? '1 : slips_sum[COUNTER_BITS-1:0];
        end

        if (erased_clear[t]) begin
          erased[t] <= '0;
        end else if (erased_update && erased_track == 3'(t) && erased[t] != '1) begin
          erased[t] <= erased[t] + COUNTER_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_read_data <= '0;
    end else if (reg_valid && !reg_write && reg_address[7:3] == 5'd1) begin
      reg_read_data <= 32'(slips[reg_address[2:0]]);
    end else if (reg_valid && !reg_write && reg_address[7:3] == 5'd2) begin
      reg_read_data <= 32'(erased[reg_address[2:0]]);
    end else begin
      reg_read_data <= '0;
    end
  end

  // No trace into the buffer while a decoded beat reads it
  assert property (@(posedge clk) disable iff (reset) (write_row != '0) |-> !(beat_valid && !beat_erased));

  // Traced pairs only for a decoded job still being traced
  assert property (@(posedge clk) disable iff (reset) input_valid |-> (send_state != SEND_IDLE) && job_decode && !trace_done);

endmodule

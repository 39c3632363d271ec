// Input buffer: eight track SRAMs, segmentation and the descriptor queue
//
// Beats are clamped, registered at the port, staged per track and written one
// cycle later into the track's SRAM. Each track writer keeps the open
// segment's bit address and length; a mark hands the closing segment to the
// queue stage, which tests the window and pushes a descriptor or counts the
// segment as lost. The decoder reads words through a port that yields to writes.
module idr_ibuf
  import idr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // read channel
  input  logic                   rc_valid,
  input  logic [2:0]             rc_track,
  input  logic [31:0]            rc_soft,
  input  logic                   rc_mark,
  input  logic [2:0]             rc_mark_pos,

  input  logic [3:0]             cfg_seg_blocks,

  // descriptors
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [2:0]             desc_track,
  output logic [7:0]             desc_word,
  output logic [2:0]             desc_offset,
  output logic [LENGTH_BITS-1:0] desc_length,
  output logic                   desc_out_of_window,
  output logic                   desc_saturated,
  output logic [LOST_BITS-1:0]   desc_lost,

  // read port
  input  logic                   rd_request,
  input  logic [2:0]             rd_track,
  input  logic [7:0]             rd_word,
  output logic                   rd_grant,
  output logic                   rd_data_valid,
  output logic [31:0]            rd_data,

  // release, and the descriptor waiting in the BMU when it will be decoded
  input  logic                   release_valid,
  input  logic [2:0]             release_track,
  input  logic                   waiting_held,
  input  logic [2:0]             waiting_track,
  input  logic [7:0]             waiting_word,

  // status
  output logic                   event_out_of_window,
  output logic                   event_overrun,
  output logic                   event_queue_full,
  output logic                   event_lost_saturated,
  output logic                   event_length_saturated,
  output logic [4:0]             queue_count
);

  localparam int DESC_WIDTH = 3 + 8 + 3 + LENGTH_BITS + 1 + 1 + LOST_BITS;
  localparam logic [LENGTH_BITS-1:0] COUNT_MAX = '1;

  // Confidence clamp
  // An ordinary confidence of 0 is raised to 1 because 0 marks a dropout.
  logic [31:0] clamped_soft;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      clamped_soft[4*i+3] = rc_soft[4*i+3];
      clamped_soft[4*i+2] = rc_soft[4*i+2];
      clamped_soft[4*i+1] = rc_soft[4*i+1];
      clamped_soft[4*i] = rc_soft[4*i] | ~(rc_soft[4*i+2] | rc_soft[4*i+1]);
    end
  end

  // Port register
  logic        port_valid;
  logic [2:0]  port_track;
  logic [31:0] port_soft;
  logic        port_mark;
  logic [2:0]  port_mark_pos;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_track <= rc_track;
    port_soft <= clamped_soft;
    port_mark <= rc_mark;
    port_mark_pos <= rc_mark_pos;
  end

  // Queue stage register
  logic                   close_valid;
  logic [2:0]             close_track;
  logic [7:0]             close_word;
  logic [2:0]             close_offset;
  logic [LENGTH_BITS-1:0] close_count;
  logic [2:0]             close_pos;
  logic                   close_overrun;

  // Queue stage decisions
  logic                   queue_full;
  logic                   push;
  logic                   lose;
  logic [LENGTH_BITS:0]   length_sum;
  logic                   length_saturated;
  logic [LENGTH_BITS-1:0] length;
  logic [LENGTH_BITS-1:0] window_low;
  logic [LENGTH_BITS-1:0] window_high;
  logic                   out_of_window;
  logic                   close_decode;
  logic [LOST_BITS-1:0]   close_lost;

  // Next held segment of a released track
  logic [DESC_WIDTH-1:0]  queue_stored [QUEUE_DEPTH];
  logic [3:0]             queue_head;
  logic [QUEUE_DEPTH-1:0] entry_match;
  logic [7:0]             entry_word [QUEUE_DEPTH];
  logic                   match_after_head;
  logic                   match_before_head;
  logic [3:0]             after_head_index;
  logic [3:0]             before_head_index;
  logic [3:0]             match_index;
  logic [3:0]             match_distance;
  logic                   match_queued;
  logic                   match_waiting;
  logic                   release_found;
  logic [7:0]             release_word;

  // Per-track signals
  logic [7:0]             track_beat;
  logic [7:0]             track_write;
  logic [7:0]             track_drop;
  logic [7:0]             track_close;
  logic [7:0]             track_write_address [TRACKS];
  logic [7:0]             track_close_word [TRACKS];
  logic [2:0]             track_close_offset [TRACKS];
  logic [LENGTH_BITS-1:0] track_close_count [TRACKS];
  logic [7:0]             track_close_overrun;
  logic [LOST_BITS-1:0]   track_lost [TRACKS];
  logic [4:0]             track_held [TRACKS];
  logic [7:0]             track_oldest [TRACKS];

  // Write staging and SRAM ports
  logic [7:0]             stage_write;
  logic [31:0]            sram_read_data [TRACKS];
  logic                   read_granted;
  logic                   read_pending;
  logic [2:0]             read_pending_track;

  always_comb begin
    read_granted = rd_request && rd_grant;
  end

  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    logic        stage_clk;
    logic [7:0]  stage_address;
    logic [31:0] stage_data;

    assign track_beat[t] = port_valid && (port_track == 3'(t));

    idr_track_writer u_writer (
      .clk                (clk),
      .reset              (reset),
      .beat               (track_beat[t]),
      .mark               (port_mark),
      .mark_pos           (port_mark_pos),
      .close_pending      (close_valid && !close_overrun && close_decode && (close_track == 3'(t))),
      .close_pending_word (close_word),
      .push               (push && (close_track == 3'(t))),
      .hold               (push && close_decode && (close_track == 3'(t))),
      .push_word          (close_word),
      .lose               (lose && (close_track == 3'(t))),
      .release_segment    (release_valid && (release_track == 3'(t))),
      .release_word       (release_word),
      .write              (track_write[t]),
      .write_address      (track_write_address[t]),
      .drop               (track_drop[t]),
      .close              (track_close[t]),
      .close_word         (track_close_word[t]),
      .close_offset       (track_close_offset[t]),
      .close_count        (track_close_count[t]),
      .close_overrun      (track_close_overrun[t]),
      .lost_count         (track_lost[t]),
      .held_count         (track_held[t]),
      .oldest_word        (track_oldest[t])
    );

    // Write staging
    idr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (track_beat[t]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_address <= track_write_address[t];
      stage_data <= port_soft;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_write[t] <= 1'b0;
      end else begin
        stage_write[t] <= track_write[t];
      end
    end

    // Track SRAM
    // The write takes the port; a read of this track waits for a free cycle.
    idr_sram_256x32 u_sram (
      .clk         (clk),
      .enable      (stage_write[t] || (rd_request && (rd_track == 3'(t)))),
      .test_enable (scan_en),
      .write       (stage_write[t]),
      .address     (stage_write[t] ? stage_address : rd_word),
      .write_data  (stage_data),
      .read_data   (sram_read_data[t])
    );

    // No beat may overwrite the start word of a held segment. The check starts
    // once the synchronized reset is known, a few cycles after power-up.
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (stage_write[t] && (track_held[t] != '0)) |-> (stage_address != track_oldest[t]));

    // The SRAM's clock is gated by its enable, so its read data holds the
    // last word after a cycle without an access. Read data is taken only in
    // the cycle after a granted read of the same track.
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (read_pending && (read_pending_track == 3'(t))) |-> $past(read_granted && (rd_track == 3'(t))));
  end

  // Closing segment
  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= |track_close;
    end
  end

  always_ff @(posedge clk) begin
    close_track <= port_track;
    close_word <= track_close_word[port_track];
    close_offset <= track_close_offset[port_track];
    close_count <= track_close_count[port_track];
    close_pos <= port_mark_pos;
    close_overrun <= track_close_overrun[port_track];
  end

  // Window bounds
  // CONFIG changes only while no segment is between its closing mark and its
  // last beat, so bounds one cycle late are exact at every close.
  always_ff @(posedge clk) begin
    window_low <= LENGTH_BITS'({cfg_seg_blocks, 6'd0}) - LENGTH_BITS'(DRIFT_MAX);
    window_high <= LENGTH_BITS'({cfg_seg_blocks, 6'd0}) + LENGTH_BITS'(DRIFT_MAX);
  end

  // Length and window test
  always_comb begin
    length_sum = {1'b0, close_count} + (LENGTH_BITS + 1)'(close_pos);
    length_saturated = (length_sum >= (LENGTH_BITS + 1)'(COUNT_MAX));
    length = length_saturated ? COUNT_MAX : length_sum[LENGTH_BITS-1:0];
    out_of_window = (length < window_low) || (length > window_high);
    close_decode = !out_of_window && !length_saturated;
  end

  // Push or lose
  always_comb begin
    push = close_valid && !close_overrun && !queue_full;
    lose = close_valid && (close_overrun || queue_full);
    close_lost = track_lost[close_track];
  end

  idr_descriptor_queue #(
    .WIDTH (DESC_WIDTH)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data ({close_track, close_word, close_offset, length, out_of_window, length_saturated, close_lost}),
    .pop       (desc_valid && desc_ready),
    .valid     (desc_valid),
    .head      ({desc_track, desc_word, desc_offset, desc_length, desc_out_of_window, desc_saturated, desc_lost}),
    .full       (queue_full),
    .count      (queue_count),
    .stored     (queue_stored),
    .head_index (queue_head)
  );

  // Next held segment of a released track
  // A release moves the track's protection to the start word of its next held
  // segment. Every held segment that the BMU has not taken is in its waiting
  // register or in the queue, in push order, so the first one of the track
  // there is the next. When there is none the track holds nothing after the
  // release, or only a segment pushed in the same cycle.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_word[i] = queue_stored[i][DESC_WIDTH-4 -: 8];
      entry_match[i] = (queue_stored[i][DESC_WIDTH-1 -: 3] == release_track)
                       && !queue_stored[i][LOST_BITS+1] && !queue_stored[i][LOST_BITS];
    end

    match_after_head = 1'b0;
    match_before_head = 1'b0;
    after_head_index = '0;
    before_head_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (entry_match[i] && (4'(i) >= queue_head)) begin
        match_after_head = 1'b1;
        after_head_index = 4'(i);
      end
      if (entry_match[i] && (4'(i) < queue_head)) begin
        match_before_head = 1'b1;
        before_head_index = 4'(i);
      end
    end
    match_index = match_after_head ? after_head_index : before_head_index;
    match_distance = match_index - queue_head;
    match_queued = (match_after_head || match_before_head) && (5'(match_distance) < queue_count);

    match_waiting = waiting_held && (waiting_track == release_track);
    release_found = match_waiting || match_queued;
    release_word = match_waiting ? waiting_word : entry_word[match_index];
  end

  // A track that still holds an older segment after a release must find it
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (release_valid && (track_held[release_track] > 5'd1)) |-> release_found);

  // Status events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_out_of_window <= 1'b0;
      event_overrun <= 1'b0;
      event_queue_full <= 1'b0;
      event_lost_saturated <= 1'b0;
      event_length_saturated <= 1'b0;
    end else begin
      event_out_of_window <= close_valid && out_of_window;
      event_overrun <= |track_drop;
      event_queue_full <= close_valid && !close_overrun && queue_full;
      event_lost_saturated <= lose && (close_lost >= LOST_BITS'(14));
      event_length_saturated <= close_valid && length_saturated;
    end
  end

  // Read port
  always_comb begin
    rd_grant = !stage_write[rd_track];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_pending <= read_granted;
      rd_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_track <= rd_track;
    if (read_pending) begin
      rd_data <= sram_read_data[read_pending_track];
    end
  end

endmodule

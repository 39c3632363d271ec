// Segment bookkeeping and write pointer of one input track
//
// Every beat of the track either goes to the SRAM at the write pointer or is
// dropped. A beat is dropped when it would land on the start word of the
// oldest segment still held for the decoder; the open segment is then overrun
// and writing stays stopped until a mark finds room again. A mark closes the
// open segment (reported to the queue stage) and opens the next one. Only a
// segment that will be decoded is held, since no other is ever read.
module idr_track_writer
  import idr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // beat of this track in the port register
  input  logic                   beat,
  input  logic                   mark,
  input  logic [2:0]             mark_pos,

  // queue stage
  input  logic                   close_pending,
  input  logic [7:0]             close_pending_word,
  input  logic                   push,
  input  logic                   hold,
  input  logic [7:0]             push_word,
  input  logic                   lose,

  // decoder release, with the start word of the next held segment
  input  logic                   release_segment,
  input  logic [7:0]             release_word,

  output logic                   write,
  output logic [7:0]             write_address,
  output logic                   drop,
  output logic                   close,
  output logic [7:0]             close_word,
  output logic [2:0]             close_offset,
  output logic [LENGTH_BITS-1:0] close_count,
  output logic                   close_overrun,
  output logic [LOST_BITS-1:0]   lost_count,
  output logic [4:0]             held_count,
  output logic [7:0]             oldest_word
);

  localparam logic [LENGTH_BITS-1:0] COUNT_MAX = '1;

  logic [7:0]             write_pointer;
  logic                   segment_open;
  logic [7:0]             segment_word;
  logic [2:0]             segment_offset;
  logic [LENGTH_BITS-1:0] received_count;
  logic                   overrun;

  logic                   held;
  logic [7:0]             protected_word;
  logic                   blocked;
  logic                   accept;
  logic [LENGTH_BITS-4:0] count_blocks;
  logic [LENGTH_BITS-1:0] count_plus_beat;

  // Oldest held word
  // A segment in the queue stage is not counted as held until the next edge,
  // so its start word is protected here as well.
  always_comb begin
    held = (held_count != '0) || close_pending;
    protected_word = (held_count != '0) ? oldest_word : close_pending_word;
    blocked = held && (write_pointer == protected_word);
  end

  // Write or drop
  always_comb begin
    if (mark) begin
      accept = !blocked;
    end else begin
      accept = segment_open && !overrun && !blocked;
    end
    write = beat && accept;
    drop = beat && (mark || segment_open) && !accept;
    close = beat && mark && segment_open;
    write_address = write_pointer;
  end

  // Closing segment
  always_comb begin
    close_word = segment_word;
    close_offset = segment_offset;
    close_count = received_count;
    close_overrun = overrun || blocked;
  end

  // Received count plus eight, saturating
  always_comb begin
    count_blocks = received_count[LENGTH_BITS-1:3] + 1'b1;
    if (count_blocks == '0) begin
      count_plus_beat = COUNT_MAX;
    end else begin
      count_plus_beat = {count_blocks, received_count[2:0]};
    end
  end

  // Segment state
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      segment_open <= 1'b0;
      segment_word <= '0;
      segment_offset <= '0;
      received_count <= '0;
      overrun <= 1'b0;
    end else if (beat) begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (mark) begin
        segment_open <= 1'b1;
        segment_word <= write_pointer;
        segment_offset <= mark_pos;
        received_count <= LENGTH_BITS'(4'd8 - {1'b0, mark_pos});
        overrun <= blocked;
      end else if (segment_open) begin
        received_count <= count_plus_beat;
        if (!accept) begin
          overrun <= 1'b1;
        end
      end
    end
  end

  // Held segments
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      oldest_word <= '0;
    end else begin
      held_count <= held_count + 5'(hold) - 5'(release_segment);
      if (hold && ((held_count == '0) || ((held_count == 5'd1) && release_segment))) begin
        oldest_word <= push_word;
      end else if (release_segment) begin
        oldest_word <= release_word;
      end
    end
  end

  // Lost segments
  always_ff @(posedge clk) begin
    if (reset) begin
      lost_count <= '0;
    end else if (push) begin
      lost_count <= '0;
    end else if (lose && (lost_count != '1)) begin
      lost_count <= lost_count + 1'b1;
    end
  end

  // A release always matches a held segment, and holds stay below the counter range.
  // Checks start once the synchronized reset is known, a few cycles after power-up.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) release_segment |-> (held_count != '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) hold |-> push && (held_count != '1));

endmodule

// C1 output buffer of two beats
// The output register drives the C1 port and a second register catches the beat that
// was already on its way when c1_ready fell, so c1_ready only feeds register inputs.
// The sender keeps at most two beats in flight or held here.
module idr_c1_skid
  import idr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Beat from the realigner
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_erase,
  input  logic [2:0]  push_track,
  input  logic [7:0]  push_segment,
  input  logic        push_last,
  output logic        beat_taken,

  // C1 port
  input  logic        c1_ready,
  output logic        c1_valid,
  output logic [63:0] c1_data,
  output logic [7:0]  c1_erase,
  output logic [2:0]  c1_track,
  output logic [7:0]  c1_segment,
  output logic        c1_last
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  erase;
    logic [2:0]  track;
    logic [7:0]  segment;
    logic        last;
  } beat_t;

  beat_t push_beat;
  beat_t output_beat;
  beat_t skid_beat;
  logic  skid_valid;

  assign push_beat = '{data: push_data, erase: push_erase, track: push_track, segment: push_segment, last: push_last};
  assign beat_taken = c1_valid && c1_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      output_beat <= '0;
      skid_valid <= 1'b0;
      skid_beat <= '0;
    end else if (skid_valid) begin
      if (beat_taken) begin
        output_beat <= skid_beat;
        skid_valid <= push_valid;
        if (push_valid) begin
          skid_beat <= push_beat;
        end
      end
    end else if (!c1_valid || beat_taken) begin
      c1_valid <= push_valid;
      if (push_valid) begin
        output_beat <= push_beat;
      end
    end else if (push_valid) begin
      skid_valid <= 1'b1;
      skid_beat <= push_beat;
    end
  end

  assign c1_data = output_beat.data;
  assign c1_erase = output_beat.erase;
  assign c1_track = output_beat.track;
  assign c1_segment = output_beat.segment;
  assign c1_last = output_beat.last;

  // Two beats at most
  assert property (@(posedge clk) disable iff (reset) push_valid |-> !(skid_valid && !beat_taken));

endmodule

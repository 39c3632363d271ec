// Turmeric-IDR: count of lost segments by kind, for the bench's seed runs
//
// Bound into the input buffer (u_ibuf), it reads the queue stage's own
// decision, which the bench cannot see from the ports: both kinds of loss reach
// C1 as erased segments, and a lost out-of-window segment looks like a kept
// one. A closing segment is lost to an overrun when its track dropped a beat
// of it, else to a blocked mark when the descriptor queue is full (plan,
// "Overrun and lost segments"). The counts are printed at the end of the run,
// after the bench's verdict, and change no check.
//
// Only the seed runs of the Makefile (bench-seeds) compile it. The sign-off
// bench does not, since a bench there reaches nothing inside the block.
module idr_loss_monitor #(
  parameter int TRACKS = 8
) (
  input logic       clk,
  input logic       reset,
  input logic       lose,
  input logic       close_overrun,
  input logic [2:0] close_track,
  input logic [7:0] track_drop
);
  int overrun_lost[TRACKS];
  int blocked_lost[TRACKS];
  int dropped_beats[TRACKS];

  initial
    for (int t = 0; t < TRACKS; t++) begin
      overrun_lost[t] = 0;
      blocked_lost[t] = 0;
      dropped_beats[t] = 0;
    end

  always @(posedge clk)
    if (reset === 1'b0) begin
      if (lose === 1'b1) begin
        if (close_overrun === 1'b1)
          overrun_lost[close_track]++;
        else
          blocked_lost[close_track]++;
      end
      for (int t = 0; t < TRACKS; t++)
        if (track_drop[t] === 1'b1)
          dropped_beats[t]++;
    end

  final
    for (int t = 0; t < TRACKS; t++)
      $display("LOSS track %0d overrun %0d blocked_mark %0d dropped_beats %0d", t, overrun_lost[t],
               blocked_lost[t], dropped_beats[t]);
endmodule

bind idr_ibuf idr_loss_monitor u_loss_monitor (
  .clk           (clk),
  .reset         (reset),
  .lose          (lose),
  .close_overrun (close_overrun),
  .close_track   (close_track),
  .track_drop    (track_drop)
);

// Two-flop synchronizer
module idr_sync
  import idr_pkg::*;
(
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule

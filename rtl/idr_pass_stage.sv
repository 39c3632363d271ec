// Pass-through pipeline stage
module idr_pass_stage
  import idr_pkg::*;
#(
  parameter int WIDTH = PASS_WIDTH
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

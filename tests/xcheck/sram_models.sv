// Models of the kit's SRAM macros for netlist and four-state simulation
// A write replaces the word; the kit's own model ORs it into the old one. A
// read returns the old word one edge later, as in the kit's model, and read
// data is unknown after a cycle without enable, so that nothing may rely on it.
module idr_sram_model #(
  parameter int BITS = 32,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  logic [BITS-1:0] memory [DEPTH];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (int word = 0; word < DEPTH; word++)
          memory[word] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int word = 0; word < DEPTH; word++)
        memory[word] <= 'x;
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  idr_sram_model #(.BITS(32)) u_model (.*);

endmodule

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  idr_sram_model #(.BITS(256)) u_model (.*);

endmodule

// Survivor SRAM, 256 words of 256 bits
module idr_sram_256x256
  import idr_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [SURVIVOR_WORD-1:0]  write_data,
  output logic [SURVIVOR_WORD-1:0]  read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

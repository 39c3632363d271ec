// Single-port 256x32 SRAM, read data registered inside the macro
module idr_sram_256x32
  import idr_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Clock gate
  // The macro is clocked only in a cycle with an access, or in scan test: its
  // clock pin draws the same energy on every edge whether or not ce_in is
  // high. The gate opens on the enable of the same cycle, so the macro sees
  // an edge at exactly the edges at which it acts. After a cycle without an
  // access, read_data holds the last word; the design uses it only in the
  // cycle after an access.
  logic macro_clk;

  idr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

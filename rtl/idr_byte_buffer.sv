// Realigner byte buffer
// Fifteen rows of eight bytes, each row on its own gated clock, hold the data byte, the
// drift-change flag and the weak-or-zero flag of every byte of a segment. One row is
// selected for reading, and the erasure flag of each byte is formed from its own flags
// and the drift-change flags of its neighbors, including those in the adjacent rows.
module idr_byte_buffer
  import idr_pkg::*;
#(
  parameter int ROWS = 15,
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // Write port, one byte per cycle
  input  logic [ROWS-1:0]         write_row,
  input  logic [LANES-1:0]        write_lane,
  input  logic [7:0]              write_data,
  input  logic                    write_change,
  input  logic                    write_weak_erase,

  // Read port, one row
  input  logic [ROWS-1:0]         read_row,
  input  logic                    read_next_inside,
  output logic [8*LANES-1:0]      read_data,
  output logic [LANES-1:0]        read_erase
);

  logic [ROWS-1:0]                     row_clk;
  logic [ROWS-1:0][LANES-1:0][7:0]     byte_data;
  logic [ROWS-1:0][LANES-1:0]          byte_change;
  logic [ROWS-1:0][LANES-1:0]          byte_weak_erase;

  logic [LANES-1:0] selected_change;
  logic [LANES-1:0] selected_weak_erase;
  logic             previous_change;
  logic             next_change;

  // Rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    // The row clock also runs during reset so that the row is cleared.
    idr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_row[r] || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    logic [LANES-1:0][7:0] row_data;
    logic [LANES-1:0]      row_change;
    logic [LANES-1:0]      row_weak_erase;

    always_ff @(posedge row_clk[r]) begin
      if (reset) begin
        row_data <= '0;
        row_change <= '0;
        row_weak_erase <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_lane[lane]) begin
            row_data[lane] <= write_data;
            row_change[lane] <= write_change;
            row_weak_erase[lane] <= write_weak_erase;
          end
        end
      end
    end

    assign byte_data[r] = row_data;
    assign byte_change[r] = row_change;
    assign byte_weak_erase[r] = row_weak_erase;
  end

  // Row select
  always_comb begin
    read_data = '0;
    selected_change = '0;
    selected_weak_erase = '0;
    previous_change = 1'b0;
    next_change = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      read_data = read_data | ({8*LANES{read_row[r]}} & byte_data[r]);
      selected_change = selected_change | ({LANES{read_row[r]}} & byte_change[r]);
      selected_weak_erase = selected_weak_erase | ({LANES{read_row[r]}} & byte_weak_erase[r]);
      if (r > 0) begin
        previous_change = previous_change | (read_row[r] && byte_change[r-1][LANES-1]);
      end
      if (r < ROWS - 1) begin
        next_change = next_change | (read_row[r] && byte_change[r+1][0]);
      end
    end
  end

  // Erasure flags
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_erase[lane] = selected_change[lane] || selected_weak_erase[lane];
      if (lane > 0) begin
        read_erase[lane] = read_erase[lane] || selected_change[lane-1];
      end else begin
        read_erase[lane] = read_erase[lane] || previous_change;
      end
      if (lane < LANES - 1) begin
        read_erase[lane] = read_erase[lane] || selected_change[lane+1];
      end else begin
        read_erase[lane] = read_erase[lane] || (next_change && read_next_inside);
      end
    end
  end

endmodule

// Known-bit table: 16 fields on the register bus and the per-step lookup
//
// Each field holds a start position, a length and a 32-bit value, written at
// KNOWN_POS and KNOWN_VAL. The lookup registers, for every field, whether it
// contains the step that the window will hold next and the field's bit there;
// the lowest enabled field that contains the step gives the known bit.
module idr_known_table
  import idr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // register bus
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [7:0]           reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,

  // lookup of the window's next step
  input  logic                 load_first,
  input  logic                 load_next,
  input  logic [STEP_BITS-1:0] next_step,
  output logic                 known_valid,
  output logic                 known_value
);

  localparam int FIELDS = 16;
  localparam logic [7:0] TABLE_BASE = 8'h40;

  logic [15:0]      field_position [FIELDS];
  logic [31:0]      field_value [FIELDS];
  logic [FIELDS-1:0] field_hit;
  logic [FIELDS-1:0] field_bit;
  logic             table_access;

  always_comb begin
    table_access = reg_valid && (reg_address[7:5] == TABLE_BASE[7:5]);
  end

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    logic                 write_position;
    logic                 write_value;
    logic                 position_clk;
    logic                 value_clk;
    logic [15:0]          position;
    logic [31:0]          value;
    logic                 enabled;
    logic [4:0]           length_minus_one;
    logic [STEP_BITS-1:0] start;
    logic [STEP_BITS:0]   offset;
    logic                 next_hit;
    logic                 next_bit;
    logic                 first_hit;

    assign write_position = table_access && reg_write && (reg_address[4:0] == 5'(2 * f));
    // The values have no reset, so a bus cycle that meets one must not write them
    assign write_value = table_access && reg_write && !reset && (reg_address[4:0] == 5'(2 * f + 1));

    // Field registers
    idr_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (write_position || reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    idr_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (write_value),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge position_clk) begin
      if (reset) begin
        position <= '0;
      end else begin
        position <= reg_write_data[15:0];
      end
    end

    // The values have no reset; software loads them after power-up.
    always_ff @(posedge value_clk) begin
      value <= reg_write_data;
    end

    assign field_position[f] = position;
    assign field_value[f] = value;

    // Lookup
    always_comb begin
      enabled = position[15];
      length_minus_one = position[14:10];
      start = position[9:0];
      offset = {1'b0, next_step} - {1'b0, start};
      next_hit = enabled && !offset[STEP_BITS] && (offset[STEP_BITS-1:5] == '0)
                 && (offset[4:0] <= length_minus_one);
      next_bit = value[offset[4:0]];
      first_hit = enabled && (start == '0);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        field_hit[f] <= 1'b0;
      end else if (load_first) begin
        field_hit[f] <= first_hit;
      end else if (load_next) begin
        field_hit[f] <= next_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (load_first) begin
        field_bit[f] <= value[0];
      end else if (load_next) begin
        field_bit[f] <= next_bit;
      end
    end
  end

  // Lowest hit wins
  always_comb begin
    known_valid = |field_hit;
    known_value = 1'b0;
    for (int f = FIELDS - 1; f >= 0; f--) begin
      if (field_hit[f]) begin
        known_value = field_bit[f];
      end
    end
  end

  // Register read
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_read_data <= '0;
    end else if (table_access && !reg_write) begin
      if (reg_address[0]) begin
        reg_read_data <= field_value[reg_address[4:1]];
      end else begin
        reg_read_data <= {16'd0, field_position[reg_address[4:1]]};
      end
    end else begin
      reg_read_data <= '0;
    end
  end

endmodule

// Descriptor queue of the input buffer, 16 entries in completion order
module idr_descriptor_queue
  import idr_pkg::*;
#(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             full,
  output logic [4:0]       count,

  // every entry, for a search from the head
  output logic [WIDTH-1:0] stored [QUEUE_DEPTH],
  output logic [3:0]       head_index
);

  logic [WIDTH-1:0] entries [QUEUE_DEPTH];
  logic [3:0]       write_index;
  logic [3:0]       read_index;

  always_comb begin
    valid = (count != '0);
    full = (count == 5'(QUEUE_DEPTH));
    head = entries[read_index];
    stored = entries;
    head_index = read_index;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // Queue bounds
  // Checks start once the synchronized reset is known, a few cycles after power-up.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> !full);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> valid);

endmodule

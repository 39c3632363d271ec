// One trellis state of the ACS array. The six candidate sums are compared
// pairwise in parallel and the winner drives a one-hot select, so the loop
// holds one adder, one comparator and the select. The metric, valid and
// decision registers run on the array's gated clock.
module idr_acs_slice
  import idr_pkg::*;
(
  input  logic                       clk,
  input  logic [6*METRIC_BITS-1:0]   source_metric,
  input  logic [5:0]                 source_valid,
  input  logic [2:0]                 normal_metric,
  input  logic [3:0]                 deletion_metric,
  input  logic [7:0]                 insertion_metric,
  input  logic                       prune,
  output logic [METRIC_BITS-1:0]     metric,
  output logic                       valid,
  output logic [2:0]                 decision
);

  logic [5:0][METRIC_BITS-1:0] source;
  logic [5:0][METRIC_BITS-1:0] branch;
  logic [5:0][METRIC_BITS-1:0] sum;
  logic [5:0][METRIC_BITS-1:0] valid_sum;
  logic [5:0][5:0]             lower_wins;
  logic [5:0]                  winner;
  logic [METRIC_BITS-1:0]      selected;

  // Candidates
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      source[c] = source_metric[c*METRIC_BITS +: METRIC_BITS];
    end
    branch[0] = METRIC_BITS'(normal_metric);
    branch[1] = METRIC_BITS'(normal_metric);
    branch[2] = METRIC_BITS'(deletion_metric);
    branch[3] = METRIC_BITS'(deletion_metric);
    branch[4] = METRIC_BITS'(insertion_metric[3:0]);
    branch[5] = METRIC_BITS'(insertion_metric[7:4]);
  end

  // Add
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      sum[c] = source[c] + branch[c];
    end
  end

  // Pairwise modulo compare
  // The higher index wins only when it is valid and its sum is strictly
  // better, so ties and a state with no valid candidate both pick index 0.
  always_comb begin
    logic [METRIC_BITS-1:0] difference;
    lower_wins = '0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i + 1; j < 6; j++) begin
        difference = sum[j] - sum[i];
        lower_wins[i][j] = !source_valid[j] || (source_valid[i] && !difference[METRIC_BITS-1]);
      end
    end
  end

  // Winner
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      winner[c] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j > c) begin
          winner[c] = winner[c] && lower_wins[c][j];
        end
        if (j < c) begin
          winner[c] = winner[c] && !lower_wins[j][c];
        end
      end
    end
  end

  // Select
  always_comb begin
    selected = '0;
    for (int c = 0; c < 6; c++) begin
      selected = selected | (sum[c] & {METRIC_BITS{winner[c]}});
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    metric <= selected;
    valid <= |source_valid && !prune;
    decision <= {winner[4] || winner[5], winner[2] || winner[3], winner[1] || winner[3] || winner[5]};
  end

  // The pairwise results form a total order only while valid metrics spread
  // by less than half the modulo range. Metrics and valid bits have no reset,
  // so the check starts once the valid candidates' sums are known.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      valid_sum[c] = sum[c] & {METRIC_BITS{source_valid[c]}};
    end
  end

  assert property (@(posedge clk) !$isunknown({source_valid, valid_sum}) |-> $onehot(winner));

endmodule

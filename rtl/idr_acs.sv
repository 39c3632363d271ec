// ACS array. One slice per trellis state, in drift order, adds the branch
// metrics of the step to the metrics of its six source states and keeps the
// best. A first step takes the start values instead of the metric register,
// and a known bit invalidates the states that contradict it. After the last
// step the array picks the end state at the segment's end drift.
module idr_acs
  import idr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                step_valid,
  input  logic                                step_first,
  input  logic                                step_last,
  input  logic [DRIFT_BITS-1:0]               step_end_drift,
  input  logic [2*POSITIONS*3-1:0]            step_normal,
  input  logic [INSERT_DRIFTS*4*4-1:0]        step_insert,
  input  logic [3:0]                          step_delete,
  input  logic                                step_known_valid,
  input  logic                                step_known_value,
  input  logic [FLAG_BITS-1:0]                step_flags,

  output logic                                decision_valid,
  output logic                                decision_first,
  output logic                                decision_last,
  output logic [DECISION_BITS-1:0]            decision_bits,
  output logic [FLAG_BITS-1:0]                decision_flags,

  output logic                                end_valid,
  output logic                                end_found,
  output logic                                end_x,
  output logic [DRIFT_BITS-1:0]               end_drift
);

  logic                                metric_clk;
  logic [STATES-1:0][METRIC_BITS-1:0]  state_metric;
  logic [STATES-1:0]                   state_valid;
  logic [STATES-1:0][METRIC_BITS-1:0]  source_metric;
  logic [STATES-1:0]                   source_valid;
  logic                                prune_zero;
  logic                                prune_one;
  logic                                end_pending;
  logic [METRIC_BITS-1:0]              end_metric_zero;
  logic [METRIC_BITS-1:0]              end_metric_one;
  logic                                end_valid_zero;
  logic                                end_valid_one;
  logic [METRIC_BITS-1:0]              end_difference;

  // Metric clock
  idr_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  // Start values
  // Only the drift 0 metrics are forced to 0 on a first step. Every other
  // state is invalid then and its metric is never compared, which keeps
  // step_first out of most of the loop.
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      if (s / 2 == DRIFT_MAX) begin
        source_metric[s] = state_metric[s] & {METRIC_BITS{!step_first}};
        source_valid[s] = step_first || state_valid[s];
      end else begin
        source_metric[s] = state_metric[s];
        source_valid[s] = !step_first && state_valid[s];
      end
    end
  end

  // Known bit
  assign prune_zero = step_known_valid && step_known_value;
  assign prune_one = step_known_valid && !step_known_value;

  // State slices
  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int DRIFT = s / 2 - DRIFT_MAX;
    localparam int BIT = s % 2;
    localparam int BASE = s - BIT;

    logic [6*METRIC_BITS-1:0] candidate_metric;
    logic [5:0]               candidate_valid;
    logic [7:0]               insertion_metric;

    // Normal branches
    assign candidate_metric[0 +: 2*METRIC_BITS] = {source_metric[BASE+1], source_metric[BASE]};
    assign candidate_valid[1:0] = source_valid[BASE+1 -: 2];

    // Deletion branches
    if (DRIFT < DRIFT_MAX) begin : g_deletion
      assign candidate_metric[2*METRIC_BITS +: 2*METRIC_BITS] = {source_metric[BASE+3], source_metric[BASE+2]};
      assign candidate_valid[3:2] = source_valid[BASE+3 -: 2];
    end else begin : g_no_deletion
      assign candidate_metric[2*METRIC_BITS +: 2*METRIC_BITS] = '0;
      assign candidate_valid[3:2] = 2'b00;
    end

    // Insertion branches
    if (DRIFT > -DRIFT_MAX) begin : g_insertion
      localparam int INSERT_BASE = 4 * (DRIFT + DRIFT_MAX - 1);
      assign candidate_metric[4*METRIC_BITS +: 2*METRIC_BITS] = {source_metric[BASE-1], source_metric[BASE-2]};
      assign candidate_valid[5:4] = source_valid[BASE-1 -: 2];
      assign insertion_metric[3:0] = step_insert[4*(INSERT_BASE + BIT) +: 4];
      assign insertion_metric[7:4] = step_insert[4*(INSERT_BASE + 2 + BIT) +: 4];
    end else begin : g_no_insertion
      assign candidate_metric[4*METRIC_BITS +: 2*METRIC_BITS] = '0;
      assign candidate_valid[5:4] = 2'b00;
      assign insertion_metric = '0;
    end

    idr_acs_slice u_slice (
      .clk              (metric_clk),
      .source_metric    (candidate_metric),
      .source_valid     (candidate_valid),
      .normal_metric    (step_normal[3*s +: 3]),
      .deletion_metric  (step_delete),
      .insertion_metric (insertion_metric),
      .prune            (BIT == 0 ? prune_zero : prune_one),
      .metric           (state_metric[s]),
      .valid            (state_valid[s]),
      .decision         (decision_bits[3*s +: 3])
    );
  end

  // Step marks
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_first <= 1'b0;
      decision_last <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      decision_valid <= step_valid;
      decision_first <= step_valid && step_first;
      decision_last <= step_valid && step_last;
      end_pending <= step_valid && step_last;
    end
  end

  // Flags
  always_ff @(posedge metric_clk) begin
    decision_flags <= step_flags;
  end

  // End state
  // The choice is made in the cycle after the last step, from the metric
  // register before a first step of the next segment overwrites it. A step
  // that left no state valid leaves every later state invalid, so end_found
  // is low for such a segment too.
  always_comb begin
    end_metric_zero = '0;
    end_metric_one = '0;
    end_valid_zero = 1'b0;
    end_valid_one = 1'b0;
    for (int d = 0; d < POSITIONS; d++) begin
      if (end_drift == DRIFT_BITS'(d - DRIFT_MAX)) begin
        end_metric_zero = end_metric_zero | state_metric[2*d];
        end_metric_one = end_metric_one | state_metric[2*d+1];
        end_valid_zero = end_valid_zero || state_valid[2*d];
        end_valid_one = end_valid_one || state_valid[2*d+1];
      end
    end
  end

  assign end_difference = end_metric_one - end_metric_zero;

  always_ff @(posedge clk) begin
    if (reset) begin
      end_drift <= '0;
    end else if (step_valid && step_last) begin
      end_drift <= step_end_drift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
      end_found <= 1'b0;
      end_x <= 1'b0;
    end else begin
      end_valid <= end_pending;
      if (end_pending) begin
        end_found <= end_valid_zero || end_valid_one;
        end_x <= !end_valid_zero || (end_valid_one && end_difference[METRIC_BITS-1]);
      end
    end
  end

endmodule

// One traceback step: the decision of the current state gives the state of
// the step before, the traced bit and the flags of the step's own received
// bit. The state is one-hot, so every state decodes its own decision and the
// previous state is an OR over the three drifts that can reach it.
module idr_traceback_step
  import idr_pkg::*;
(
  input  logic [STATES-1:0]         state,
  input  logic [DECISION_BITS-1:0]  decisions,
  input  logic [FLAG_BITS-1:0]      flags,
  output logic [STATES-1:0]         previous,
  output logic                      bit_value,
  output logic                      slip,
  output logic                      weak_flag,
  output logic                      zero_flag
);

  logic [STATES-1:0][5:0] choice;
  logic [POSITIONS-1:0]   drift;
  logic                   deletion;

  // Decision of each state
  for (genvar s = 0; s < STATES; s++) begin : g_choice
    for (genvar i = 0; i < 6; i++) begin : g_index
      assign choice[s][i] = state[s] && decisions[3*s +: 3] == 3'(i);
    end
  end

  // Previous state
  for (genvar d = 0; d < POSITIONS; d++) begin : g_target
    for (genvar b = 0; b < 2; b++) begin : g_bit
      logic from_normal;
      logic from_deletion;
      logic from_insertion;

      assign from_normal = choice[2*d][b] || choice[2*d+1][b];

      if (d > 0) begin : g_deletion
        assign from_deletion = choice[2*d-2][2+b] || choice[2*d-1][2+b];
      end else begin : g_no_deletion
        assign from_deletion = 1'b0;
      end

      if (d < POSITIONS - 1) begin : g_insertion
        assign from_insertion = choice[2*d+2][4+b] || choice[2*d+3][4+b];
      end else begin : g_no_insertion
        assign from_insertion = 1'b0;
      end

      assign previous[2*d+b] = from_normal || from_deletion || from_insertion;
    end
  end

  // Bit and drift change
  always_comb begin
    bit_value = 1'b0;
    slip = 1'b0;
    deletion = 1'b0;
    for (int s = 0; s < STATES; s++) begin
      if (s % 2 == 1) begin
        bit_value = bit_value || state[s];
      end
      slip = slip || |choice[s][5:2];
      deletion = deletion || |choice[s][3:2];
    end
  end

  // Flags of the own received bit
  // A deletion step consumes no received bit, so its flags are cleared.
  always_comb begin
    for (int d = 0; d < POSITIONS; d++) begin
      drift[d] = state[2*d] || state[2*d+1];
    end
  end

  assign weak_flag = |(drift & flags[0 +: POSITIONS]) && !deletion;
  assign zero_flag = |(drift & flags[POSITIONS +: POSITIONS]) && !deletion;

endmodule

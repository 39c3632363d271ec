// Scan shift through every chain of a netlist
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int PASS_WIDTH = 289;
  localparam real PERIOD = 10.0;

  // Ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic rc_valid = 0;
  logic [2:0] rc_track = 0;
  logic [31:0] rc_soft = 0;
  logic rc_mark = 0;
  logic [2:0] rc_mark_pos = 0;
  logic rc_dropout = 0;
  logic c1_valid;
  logic c1_ready = 0;
  logic [63:0] c1_data;
  logic [7:0] c1_erase;
  logic [2:0] c1_track;
  logic [7:0] c1_segment;
  logic c1_last;
  logic [PASS_WIDTH-1:0] pt_in = 0;
  logic [PASS_WIDTH-1:0] pt_out;
  logic ring_in = 0;
  logic ring_out;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 0;
  logic [CHAINS-1:0] scan_out;

  turmeric_idr dut (.*);

  // Expected cycles from scan_in to scan_out and polarity of each chain
  int delay[CHAINS];
  bit invert[CHAINS];
  int longest = 0;
  int pattern_length;
  int cycles;

  bit pattern[CHAINS][];
  logic sample[CHAINS][];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // An alternating half, then a random half, each longer than the longest chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      state = 32'h9E37_79B9 ^ (chain + 1);
      for (int i = 0; i < pattern_length; i++) begin
        if (i < pattern_length / 2) begin
          pattern[chain][i] = (i + chain) % 2;
        end else begin
          state = xorshift(state);
          pattern[chain][i] = state[16];
        end
      end
    end
  endtask

  // Delay and polarity that fit the samples, for the report
  function automatic string measured(int chain);
    for (int candidate = 0; candidate < cycles; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1;
        int compared = 0;
        for (int i = 0; i + candidate < cycles && i < pattern_length; i++) begin
          if (sample[chain][i + candidate] !== (pattern[chain][i] ^ polarity[0]))
            fits = 0;
          compared++;
        end
        if (fits && compared >= pattern_length / 2)
          return $sformatf("measured %0d cycles%s", candidate, polarity ? ", inverted" : "");
      end
    end
    return "no delay and polarity fit the samples";
  endfunction

  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay_%0d=%%d", chain), delay[chain])) begin
        $display("scan_flush: FAIL no +delay_%0d given", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $display("scan_flush: FAIL no +invert_%0d given", chain);
        $fatal(1);
      end
      if (delay[chain] > longest)
        longest = delay[chain];
    end
    pattern_length = 2 * longest + 64;
    cycles = longest + pattern_length;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      sample[chain] = new[cycles];

    // Shift
    // Both clocks rise together at the start of each cycle. Inputs change a
    // quarter period later and outputs are sampled just ahead of the next edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1;
      ring_clk = 1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      #(PERIOD / 4);
      clk = 0;
      ring_clk = 0;
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        sample[chain][cycle] = scan_out[chain];
      #1.0;
    end

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      mismatches = 0;
      unknown = 0;
      for (int i = 0; i < pattern_length; i++) begin
        if ($isunknown(sample[chain][i + delay[chain]]))
          unknown++;
        else if (sample[chain][i + delay[chain]] !== (pattern[chain][i] ^ invert[chain]))
          mismatches++;
      end
      if (mismatches || unknown) begin
        failures++;
        $display("scan_flush: FAIL chain %0d: expected %0d cycles%s, %0d of %0d bits wrong and %0d unknown, %s",
                 chain, delay[chain], invert[chain] ? ", inverted" : "", mismatches, pattern_length,
                 unknown, measured(chain));
      end else begin
        $display("scan_flush: chain %0d: %0d cycles%s, %0d bits matched",
                 chain, delay[chain], invert[chain] ? ", inverted" : "", pattern_length);
      end
    end

    if (failures) begin
      $display("scan_flush: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_flush: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule

// Four-state run after the shortest resets of both clocks
`timescale 1ns/1ps
module xcheck_tb;

  localparam int CHAINS = 16;
  localparam int PASS_WIDTH = 289;
  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_LIMIT = 6000;

  // Clocks, asynchronous to each other
  logic clk = 0;
  logic ring_clk = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // Ports
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic rc_valid = 'x;
  logic [2:0] rc_track = 'x;
  logic [31:0] rc_soft = 'x;
  logic rc_mark = 'x;
  logic [2:0] rc_mark_pos = 'x;
  logic rc_dropout = 'x;
  logic c1_valid;
  logic c1_ready = 'x;
  logic [63:0] c1_data;
  logic [7:0] c1_erase;
  logic [2:0] c1_track;
  logic [7:0] c1_segment;
  logic c1_last;
  logic [PASS_WIDTH-1:0] pt_in = 'x;
  logic [PASS_WIDTH-1:0] pt_out;
  logic ring_in = 0;
  logic ring_out;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = 0;
  logic [CHAINS-1:0] scan_out;

  turmeric_idr dut (.*);

  // Run state
  int failures = 0;
  bit core_checking = 0;
  bit ring_checking = 0;
  bit inputs_known = 0;
  longint clk_edges = 0;
  longint ring_edges = 0;
  int beats_taken = 0;
  int segments_taken = 0;
  int ring_ones = 0;
  int pass_known_edges = 0;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic report(string message);
    failures++;
    if (failures <= 20)
      $display("xcheck: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Output checks
  // Outputs are sampled just ahead of each rising edge of their clock.
  always @(posedge clk) begin
    clk_edges++;
    if (core_checking) begin
      if ($isunknown(c1_valid))
        report($sformatf("c1_valid is %b", c1_valid));
      if ($isunknown(c1_last))
        report($sformatf("c1_last is %b", c1_last));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
      if (c1_valid === 1'b1) begin
        if ($isunknown(c1_data))
          report($sformatf("c1_data is %h while c1_valid is high", c1_data));
        if ($isunknown(c1_erase))
          report($sformatf("c1_erase is %b while c1_valid is high", c1_erase));
        if ($isunknown(c1_track))
          report($sformatf("c1_track is %b while c1_valid is high", c1_track));
        if ($isunknown(c1_segment))
          report($sformatf("c1_segment is %b while c1_valid is high", c1_segment));
        if (c1_ready === 1'b1) begin
          beats_taken++;
          if (c1_last === 1'b1)
            segments_taken++;
        end
      end
      if (inputs_known) begin
        if (pass_known_edges >= 3 && $isunknown(pt_out))
          report("pt_out is unknown two cycles after pt_in became known");
        pass_known_edges++;
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_checking) begin
      if ($isunknown(ring_out))
        report($sformatf("ring_out is %b", ring_out));
      if (ring_out === 1'b1)
        ring_ones++;
    end
  end

  // C1 acceptance, three beats in four
  always @(negedge clk) begin
    if (inputs_known)
      c1_ready = (random_word() % 4) != 0;
  end

  // Read channel
  // A beat goes out after a random gap of 1 to 17 cycles, so the beats of all
  // tracks arrive on average once every 9 cycles.
  task automatic send_beat(int track, bit mark, int mark_position);
    repeat (1 + random_word() % 17) @(negedge clk);
    rc_valid = 1;
    rc_track = 3'(track);
    rc_soft = random_word();
    rc_mark = mark;
    rc_mark_pos = 3'(mark_position);
    rc_dropout = random_word() % 2;
    @(negedge clk);
    rc_valid = 0;
    rc_mark = 0;
  endtask

  // Segment of 8 x beats + closing_position bits, from a mark at bit 0
  task automatic send_segment(int track, int beats, int closing_position);
    send_beat(track, 1, 0);
    for (int beat = 1; beat < beats; beat++)
      send_beat(track, 0, 0);
    send_beat(track, 1, closing_position);
  endtask

  // Register ring frames: start, hop, write, address, data, status
  task automatic send_frame(bit [1:0] hop, bit [7:0] address);
    bit [45:0] frame = {1'b1, hop, 1'b0, address, 32'h0, 2'b00};
    for (int bit_index = 45; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_in = frame[bit_index];
    end
    @(negedge ring_clk);
    ring_in = 0;
    repeat (60) @(negedge ring_clk);
  endtask

  // Shortest resets of both domains
  // Both resets are low for exactly four rising edges of their own clock,
  // from power-up, or the core's from +core_reset_at_ns on. Until the core
  // reset has ended, the read channel and C1 inputs are unknown.
  real core_reset_at_ns = 0.0;

  // The design's own assertions hold only once the core has been reset.
  initial begin
    $assertoff(0, dut);
    if ($value$plusargs("core_reset_at_ns=%f", core_reset_at_ns) && core_reset_at_ns > 0.0) begin
      rst_n = 1;
      #(core_reset_at_ns);
      @(negedge clk);
      rst_n = 0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    $asserton(0, dut);
    core_checking = 1;
    @(negedge clk);
    inputs_known = 1;
    rc_valid = 0;
    rc_track = 0;
    rc_soft = 0;
    rc_mark = 0;
    rc_mark_pos = 0;
    rc_dropout = 0;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_checking = 1;
  end

  // Pass-through data, known once the resets are over
  always @(negedge clk) begin
    if (inputs_known)
      pt_in = {random_word(), random_word(), random_word(), random_word(), random_word(),
               random_word(), random_word(), random_word(), random_word(), 1'b0};
  end

  // Traffic
  // Three segments in window (end drift 0, +3 and 0) and one far too short,
  // which goes out as erasures.
  // Frames start once the ring side has left reset, two ring_clk edges after
  // ring_rst_n rises.
  initial begin
    wait (inputs_known && ring_checking);
    repeat (4) @(negedge ring_clk);
    fork
      begin
        send_segment(0, 120, 0);
        send_segment(1, 120, 3);
        send_segment(2, 60, 0);
        send_segment(3, 120, 0);
      end
      begin
        send_frame(2'd0, 8'h00);
        send_frame(2'd0, 8'h02);
        send_frame(2'd1, 8'h01);
      end
    join
    for (int cycle = 0; cycle < DRAIN_LIMIT && segments_taken < 4; cycle++)
      @(negedge clk);

    if (segments_taken < 4)
      report($sformatf("only %0d of 4 segments reached C1", segments_taken));
    if (ring_ones == 0)
      report("no frame came back on ring_out");
    $display("xcheck: %0d clk and %0d ring_clk edges, %0d beats and %0d segments taken at C1, %0d ring_out ones",
             clk_edges, ring_edges, beats_taken, segments_taken, ring_ones);
    if (failures) begin
      $display("xcheck: FAIL %0d unknown or missing outputs", failures);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule

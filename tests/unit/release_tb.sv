// Release of held segments in the input buffer, cycle by cycle
`timescale 1ns/1ps
module release_tb;
  import idr_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam int ROUNDS = 7;
  localparam logic [3:0] SEG_BLOCKS = 4'd4;
  localparam int NOMINAL_BEATS = 32;

  // Clock and ports
  logic clk = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = !clk;

  logic reset = 1;
  logic rc_valid = 0;
  logic [2:0] rc_track = 0;
  logic [31:0] rc_soft = 0;
  logic rc_mark = 0;
  logic [2:0] rc_mark_pos = 0;
  logic desc_ready = 0;
  logic release_valid = 0;
  logic [2:0] release_track = 0;
  logic waiting_held = 0;
  logic [2:0] waiting_track = 0;
  logic [7:0] waiting_word = 0;

  logic desc_valid;
  logic [2:0] desc_track;
  logic [7:0] desc_word;
  logic [2:0] desc_offset;
  logic [LENGTH_BITS-1:0] desc_length;
  logic desc_out_of_window;
  logic desc_saturated;
  logic [LOST_BITS-1:0] desc_lost;
  logic rd_grant;
  logic rd_data_valid;
  logic [31:0] rd_data;
  logic event_out_of_window;
  logic event_overrun;
  logic event_queue_full;
  logic event_lost_saturated;
  logic event_length_saturated;
  logic [4:0] queue_count;

  idr_ibuf dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .rc_valid               (rc_valid),
    .rc_track               (rc_track),
    .rc_soft                (rc_soft),
    .rc_mark                (rc_mark),
    .rc_mark_pos            (rc_mark_pos),
    .cfg_seg_blocks         (SEG_BLOCKS),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_track             (desc_track),
    .desc_word              (desc_word),
    .desc_offset            (desc_offset),
    .desc_length            (desc_length),
    .desc_out_of_window     (desc_out_of_window),
    .desc_saturated         (desc_saturated),
    .desc_lost              (desc_lost),
    .rd_request             (1'b0),
    .rd_track               (3'd0),
    .rd_word                (8'd0),
    .rd_grant               (rd_grant),
    .rd_data_valid          (rd_data_valid),
    .rd_data                (rd_data),
    .release_valid          (release_valid),
    .release_track          (release_track),
    .waiting_held           (waiting_held),
    .waiting_track          (waiting_track),
    .waiting_word           (waiting_word),
    .event_out_of_window    (event_out_of_window),
    .event_overrun          (event_overrun),
    .event_queue_full       (event_queue_full),
    .event_lost_saturated   (event_lost_saturated),
    .event_length_saturated (event_length_saturated),
    .queue_count            (queue_count)
  );

  // Results
  int checks = 0;
  int failures = 0;

  function automatic void check(bit good, string name, string message);
    checks++;
    if (!good) begin
      failures++;
      $display("release: FAIL %s: %s", name, message);
    end
  endfunction

  // Segments as the stimulus makes them
  // Each track writes from word 0 after the reset and never wraps here, so a
  // segment starts at the track's beat count at its mark. A segment is held
  // when it is in window.
  typedef struct {
    int track;
    int start;
    bit decoded;
  } segment_t;

  segment_t pushed[$];
  int beats_written[TRACKS];
  int open_start[TRACKS];
  int open_beats[TRACKS];
  bit open_valid[TRACKS];

  task automatic beat(int track, bit mark);
    @(negedge clk);
    rc_valid = 1;
    rc_track = 3'(track);
    rc_soft = $urandom;
    rc_mark = mark;
    rc_mark_pos = 0;
    if (mark) begin
      if (open_valid[track]) begin
        segment_t closed;
        closed.track = track;
        closed.start = open_start[track];
        closed.decoded = open_beats[track] * 8 >= 64 * SEG_BLOCKS - DRIFT_MAX
                         && open_beats[track] * 8 <= 64 * SEG_BLOCKS + DRIFT_MAX;
        pushed.push_back(closed);
      end
      open_valid[track] = 1;
      open_start[track] = beats_written[track];
      open_beats[track] = 0;
    end
    beats_written[track]++;
    open_beats[track]++;
    @(negedge clk);
    rc_valid = 0;
    rc_mark = 0;
  endtask

  // A segment of the given length in beats on the track, closed by the next
  // segment's mark
  task automatic segment(int track, int beats);
    beat(track, 1);
    repeat (beats - 1) beat(track, 0);
  endtask

  // The model of the BMU: descriptors taken in order, each decoded one
  // released while the next descriptor may wait in the BMU's register
  int taken = 0;
  int passed_over = 0;
  int found_waiting = 0;

  function automatic int expected_held(int track);
    int count = 0;
    for (int i = taken; i < pushed.size(); i++)
      if (pushed[i].track == track && pushed[i].decoded)
        count++;
    return count;
  endfunction

  function automatic int expected_oldest(int track);
    for (int i = taken; i < pushed.size(); i++)
      if (pushed[i].track == track && pushed[i].decoded)
        return pushed[i].start;
    return -1;
  endfunction

  task automatic pop_descriptor(output segment_t popped);
    check(desc_valid === 1'b1, "queue", $sformatf("no descriptor to pop, %0d expected", pushed.size() - taken));
    popped = pushed[taken];
    check(desc_track === 3'(popped.track) && desc_word === 8'(popped.start)
          && (desc_out_of_window || desc_saturated) === !popped.decoded, "queue",
          $sformatf("descriptor %0d: track %0d word %0d decoded %0d, expected track %0d word %0d decoded %0d",
                    taken, desc_track, desc_word, !(desc_out_of_window || desc_saturated), popped.track,
                    popped.start, popped.decoded));
    desc_ready = 1;
    @(negedge clk);
    desc_ready = 0;
  endtask

  // Release of a decoded segment of the track, then the track must hold
  // every later decoded segment and protect the start of the first
  task automatic release_held(int track, string when);
    int held;
    int oldest;

    release_valid = 1;
    release_track = 3'(track);
    @(negedge clk);
    release_valid = 0;
    held = expected_held(track);
    oldest = expected_oldest(track);
    check(dut.track_held[track] === 5'(held), "held",
          $sformatf("%s: track %0d holds %0d segments after a release, expected %0d", when, track,
                    dut.track_held[track], held));
    if (held > 0)
      check(dut.track_oldest[track] === 8'(oldest), "protection",
            $sformatf("%s: track %0d protects word %0d after a release, expected %0d, the start of its next held segment",
                      when, track, dut.track_oldest[track], oldest));
  endtask

  // Take the next descriptor and release it if it is decoded. With
  // hold_next the descriptor after it waits in the BMU's register during
  // that release, as it does while the BMU reads a segment, and is taken
  // next.
  bit have_waiting = 0;
  segment_t waiting_segment;

  task automatic take_and_release(bit hold_next, string when);
    segment_t current;

    if (have_waiting) begin
      current = waiting_segment;
      have_waiting = 0;
      waiting_held = 0;
    end else begin
      pop_descriptor(current);
    end
    taken++;
    for (int i = taken; i < pushed.size(); i++)
      if (pushed[i].track == current.track) begin
        if (current.decoded && !pushed[i].decoded && expected_held(current.track) > 0)
          passed_over++;
        break;
      end
    if (hold_next && taken < pushed.size()) begin
      pop_descriptor(waiting_segment);
      have_waiting = 1;
      waiting_held = waiting_segment.decoded;
      waiting_track = 3'(waiting_segment.track);
      waiting_word = 8'(waiting_segment.start);
    end
    if (current.decoded) begin
      if (have_waiting && waiting_segment.decoded && waiting_segment.track == current.track)
        found_waiting++;
      release_held(current.track, have_waiting ? {when, ", next descriptor waiting"} : when);
    end
  endtask

  // One round: on tracks 0 and 1 a decoded, an out-of-window and a decoded
  // segment, and tracks 2 and 3 between them, so that the next held segment
  // of a track lies behind other tracks and behind its own segments that are
  // not decoded in the queue. Track 3 closes two decoded segments in a row.
  // Saturated lengths are not made here.
  task automatic round(int number, bit hold_next);
    int first = pushed.size();
    segment(0, NOMINAL_BEATS);
    segment(2, NOMINAL_BEATS + 1);
    segment(1, NOMINAL_BEATS - 1);
    segment(0, 10);
    segment(3, NOMINAL_BEATS);
    segment(1, 3);
    segment(0, NOMINAL_BEATS);
    segment(2, 2);
    segment(1, NOMINAL_BEATS + 1);
    segment(3, NOMINAL_BEATS);
    for (int track = 3; track >= 0; track--)
      beat(track, 1);
    repeat (4) @(negedge clk);
    while (taken < pushed.size())
      take_and_release(hold_next, $sformatf("round %0d", number));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 0;
    repeat (2) @(negedge clk);

    for (int number = 0; number < ROUNDS; number++)
      round(number, number % 2);

    check(pushed.size() > 16 * 2, "rounds", $sformatf("only %0d segments pushed, too few for the queue to wrap", pushed.size()));
    check(passed_over > 0 && found_waiting > 0, "rounds",
          $sformatf("%0d releases passed over a segment that is not decoded and %0d found the next in the BMU's register",
                    passed_over, found_waiting));
    if (failures == 0) begin
      $display("release: PASS, %0d checks over %0d segments; %0d releases passed over a segment that is not decoded, %0d found the next in the BMU's register",
               checks, pushed.size(), passed_over, found_waiting);
      $finish;
    end
    $display("release: FAIL, %0d of %0d checks", failures, checks);
    $fatal(1);
  end

  initial begin
    #(CLK_PERIOD * 200000);
    $display("release: FAIL timeout: the run did not end");
    $fatal(1);
  end

endmodule

// Turmeric-IDR top-level testbench
module turmeric_idr_tb;
  import idr_pkg::*;
  import idr_model_pkg::*;
  import idr_bench_pkg::*;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_QUEUE = 'h03;
  localparam bit [31:0] ID_VALUE = 32'h5449_0000 + DRIFT_MAX;
  localparam bit [31:0] CONFIG_DEFAULT = 32'h0066_321F;
  localparam bit [31:0] CONFIG_FIELDS = 32'h00FF_F73F;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Known-bit patterns of the resync field and the fixed header bits
  localparam bit [31:0] RESYNC_PATTERN = 32'h3C5A_E18D;
  localparam bit [31:0] HEADER_PATTERN = 32'h0000_9B27;

  // Run options
  string test = "workload";
  int seed = 1;
  longint watchdog_cycles = 400000;

  // Clocks: ring_clk is asynchronous to clk, with its own phase
  real period_ns = 1.111;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #7.3;
    forever #10 ring_clk = !ring_clk;
  end

  // Ports
  logic rst_n;
  logic ring_rst_n;
  logic rc_valid;
  logic [2:0] rc_track;
  logic [31:0] rc_soft;
  logic rc_mark;
  logic [2:0] rc_mark_pos;
  logic rc_dropout;
  logic c1_valid;
  logic c1_ready;
  logic [63:0] c1_data;
  logic [7:0] c1_erase;
  logic [2:0] c1_track;
  logic [7:0] c1_segment;
  logic c1_last;
  logic [PASS_WIDTH-1:0] pt_in;
  logic [PASS_WIDTH-1:0] pt_out;
  logic ring_in;
  logic ring_out;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  turmeric_idr dut (.*);

  idr_ring_host ring (
    .ring_clk(ring_clk),
    .ring_out(ring_out),
    .ring_in(ring_in),
    .ring_rst_n(ring_rst_n)
  );

  // Bench state
  idr_model model;
  idr_channel channel[TRACKS];
  idr_random random;
  longint cycle = 0;
  event cycle_done;

  // Core reset window, for the output checks
  longint reset_fall = 0;
  longint reset_rise = NEVER;

  // Read channel scheduling
  bit traffic_enable = 0;
  bit traffic_hold = 0;
  bit junk_beats = 0;
  bit idle_noise = 1;
  bit dropout_noise = 0;
  int track_period[TRACKS];
  int track_burst[TRACKS];
  int burst_left[TRACKS];
  longint track_due[TRACKS];
  int mark_limit[TRACKS];
  int marks_sent[TRACKS];
  bit auto_plans[TRACKS];
  segment_plan_t plans[TRACKS][$];
  bit overrun_guard = 1;
  int backlog_cap = 0;
  int last_track = -1;
  longint last_beat_cycle = -10;
  int same_track_run = 0;
  longint first_beat_cycle = -1;
  int first_beat_track = -1;
  int beats_sent = 0;
  int drift_span = WINDOW;
  bit trace = 0;

  // Segments closed and not yet seen complete at C1
  int pending_track[TRACKS];
  int pending_total = 0;
  int open_record[TRACKS];
  int open_offset[TRACKS];
  int open_bits[TRACKS];

  // Closed segments that the block may still hold, in the order of their
  // closing marks. A segment is surely released once C1 has taken the last
  // beat of it or of any segment closed after it.
  typedef struct {
    int track;
    int close_index;
    int words;
  } held_t;

  held_t held[$];
  int held_words[TRACKS];
  int close_sequence = 0;

  typedef struct {
    idr_segment_t segment;
    int close_index;
  } expectation_t;

  // Output checking: exact global order, or per track when overruns lose segments
  bit lossy = 0;
  bit monitor_enable = 0;
  expectation_t expected_queue[$];
  expectation_t track_queue[TRACKS][$];
  bit segment_open = 0;
  int segment_beat = 0;
  int segment_beats_expected = 0;
  logic [2:0] segment_track;
  logic [7:0] segment_tag;
  byte unsigned segment_data[$];
  bit segment_erase[$];
  bit hold_pending = 0;
  logic [83:0] hold_value;
  int ready_permille = 1000;
  longint stall_from = NEVER;
  longint stall_until = NEVER;

  // Output statistics
  int completed_total = 0;
  int completed_track[TRACKS];
  int decoded_track[TRACKS];
  int erased_track[TRACKS];
  int lost_track[TRACKS];
  int slips_track[TRACKS];
  int erased_bytes = 0;
  int decoded_total = 0;
  int erased_total = 0;
  int lost_total = 0;

  // Stimulus coverage
  bit offset_seen[8];
  int decoded_drift[TRACKS][$];
  bit ending_seen[2][2];
  bit zero_seen[8];
  int clamp_checked = 0;
  int bytes_checked = 0;
  int out_of_window_closed = 0;

  // Throughput window of the workload
  int window_first = -1;
  int window_length = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_min_backlog = 1 << 30;
  real window_start_ns;
  real window_end_ns;

  // Pass-through history
  logic [PASS_WIDTH-1:0] pass_sent[3];

  // Per-clock work, on the falling edge so that every input is set half a
  // period ahead of the edge that takes it.
  always @(negedge clk) begin
    cycle++;
    drive_pass_through();
    check_reset_outputs();
    monitor_c1();
    drive_read_channel();
    if (window_start >= 0 && window_end < 0 && pending_total < window_min_backlog)
      window_min_backlog = pending_total;
    if (cycle > watchdog_cycles)
      bench_error($sformatf("watchdog: %0d cycles", cycle));
    ->cycle_done;
  end

  task automatic tick(input int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // Pass-through

  function automatic void drive_pass_through();
    logic [PASS_WIDTH-1:0] value;
    if (cycle >= 3 && pt_out !== pass_sent[(cycle - 2) % 3])
      bench_error($sformatf("pt_out differs from pt_in two cycles earlier, at cycle %0d", cycle));
    for (int i = 0; i < PASS_WIDTH; i += 32)
      value[i +: 32] = random.word();
    pt_in = value;
    pass_sent[cycle % 3] = value;
  endfunction

  function automatic void check_reset_outputs();
    if (cycle >= reset_fall + 3 && cycle <= reset_rise + 2 && c1_valid !== 1'b0)
      bench_error($sformatf("c1_valid is %b during core reset, at cycle %0d", c1_valid, cycle));
  endfunction

  // Read channel

  function automatic bit refill(int track);
    while (channel[track].stream.size() < 8) begin
      if (plans[track].size() > 0)
        channel[track].add_segment(plans[track].pop_front());
      else if (auto_plans[track])
        channel[track].add_segment(default_plan(track));
      else
        return 0;
    end
    return 1;
  endfunction

  function automatic segment_plan_t default_plan(int track);
    segment_plan_t plan = plan_normal(random.range(-drift_span, drift_span));
    if (random.chance(120))
      plan.zero_run = random.range(80, 64 * model.seg_blocks - 16);
    return plan;
  endfunction

  function automatic int pick_track();
    int best = -1;
    for (int t = 0; t < TRACKS; t++) begin
      if (track_period[t] <= 0 || track_due[t] > cycle)
        continue;
      if (t == last_track && last_beat_cycle == cycle - 1 && same_track_run >= 16)
        continue;
      if (backlog_cap > 0 && pending_total >= backlog_cap)
        continue;
      if (!refill(t))
        continue;
      if (mark_limit[t] >= 0 && marks_sent[t] >= mark_limit[t] && channel[t].next_beat_has_mark())
        continue;
      if (overrun_guard && !guard_allows(t))
        continue;
      if (best < 0 || track_due[t] < track_due[best])
        best = t;
    end
    return best;
  endfunction

  // In runs that must lose nothing, a track writes only while the words of
  // its held segments and of its open one fit its buffer, and a mark closes a
  // segment only while the descriptor queue surely has room.
  function automatic bit guard_allows(int track);
    int words = held_words[track] + 1;
    if (open_record[track] >= 0)
      words += (open_offset[track] + open_bits[track] + 15) / 8;
    if (words > 250)
      return 0;
    if (open_record[track] >= 0 && channel[track].next_beat_has_mark() && held.size() >= 14)
      return 0;
    return 1;
  endfunction

  function automatic void drive_read_channel();
    int track;
    bit [31:0] values;
    bit has_mark;
    int position;
    int record_index;
    int size_before;

    rc_valid = 0;
    rc_dropout = dropout_noise ? random.below(2) : 1'b0;
    if (idle_noise) begin
      rc_track = random.below(8);
      rc_soft = random.word();
      rc_mark = random.below(2);
      rc_mark_pos = random.below(8);
    end

    // Beats while the core is in reset must be ignored
    if (junk_beats) begin
      rc_valid = random.below(2);
      rc_track = random.below(8);
      rc_soft = random.word();
      rc_mark = 1;
      rc_mark_pos = random.below(8);
      return;
    end

    if (!traffic_enable || traffic_hold)
      return;
    track = pick_track();
    if (track < 0)
      return;

    channel[track].take_beat(values, has_mark, position, record_index);
    rc_valid = 1;
    rc_track = track;
    rc_soft = values;
    rc_mark = has_mark;
    rc_mark_pos = has_mark ? position : random.below(8);
    if (first_beat_cycle < 0) begin
      first_beat_cycle = cycle;
      first_beat_track = track;
    end
    beats_sent++;

    // The model takes the beat as the port register does
    size_before = model.expected.size();
    model.beat(track, values, has_mark, position);
    if (has_mark) begin
      marks_sent[track]++;
      note_mark(track, position, record_index, size_before);
    end
    else begin
      if (open_record[track] >= 0)
        open_bits[track] += 8;
      if (model.expected.size() != size_before)
        bench_error("model: a segment closed without a mark");
    end
    take_expected();

    // Schedule
    if (track == last_track && last_beat_cycle == cycle - 1)
      same_track_run++;
    else
      same_track_run = 1;
    last_track = track;
    last_beat_cycle = cycle;
    if (burst_left[track] > 1) begin
      burst_left[track]--;
      track_due[track] = cycle + 1;
    end
    else begin
      burst_left[track] = track_burst[track];
      track_due[track] = cycle + track_period[track] * track_burst[track] - (track_burst[track] - 1)
                         + random.range(-track_period[track] / 4, track_period[track] / 4);
    end
  endfunction

  // Segments that the model lists, moved into the output queues
  function automatic void take_expected();
    idr_segment_t segment;
    expectation_t expectation;
    while (model.expected.size() > 0) begin
      segment = model.expected.pop_front();
      expectation.segment = segment;
      expectation.close_index = close_sequence;
      if (trace)
        bench_note($sformatf("expect track %0d tag %0d%s", segment.track, segment.tag, segment.erased ? " erased" : ""));
      pending_track[segment.track]++;
      pending_total++;
      if (lossy)
        track_queue[segment.track].push_back(expectation);
      else
        expected_queue.push_back(expectation);
    end
  endfunction

  // A mark closes the open segment of its track: stimulus coverage
  function automatic void note_mark(int track, int position, int record_index, int size_before);
    segment_record_t closed;
    segment_record_t opened;
    idr_segment_t result;
    int added = model.expected.size() - size_before;
    int sync_bytes = 8 * model.sync_blocks;
    byte unsigned grid_byte;

    opened = channel[track].records[record_index];
    if (open_record[track] >= 0) begin
      closed = channel[track].records[open_record[track]];
      close_sequence++;
      held.push_back('{track, close_sequence, (open_offset[track] + open_bits[track] + position + 7) / 8 + 1});
      held_words[track] += held[$].words;
      if (added == 1 && !model.expected[size_before].erased) begin
        result = model.expected[size_before];
        offset_seen[open_offset[track]] = 1;
        decoded_drift[track].push_back(closed.end_drift);
        ending_seen[result.data[$][0]][opened.received[0][3]] = 1;
        if (closed.zero_alignment >= 0)
          zero_seen[closed.zero_alignment] = 1;

        // Seven confident bits and one right bit of confidence 0
        if (closed.clamp_byte >= 0) begin
          for (int i = 0; i < 8; i++)
            grid_byte[7 - i] = closed.transmitted[8 * closed.clamp_byte + i];
          if (result.erase[closed.clamp_byte - sync_bytes] || result.data[closed.clamp_byte - sync_bytes] != grid_byte)
            bench_error($sformatf("model: track %0d tag %0d byte %0d with one confidence-0 bit is %02h erased %0d, sent %02h",
                                  track, result.tag, closed.clamp_byte - sync_bytes,
                                  result.data[closed.clamp_byte - sync_bytes], result.erase[closed.clamp_byte - sync_bytes],
                                  grid_byte));
          clamp_checked++;
        end

        // Segments whose decoded bytes must be the grid bytes
        if (closed.check_bytes) begin
          for (int j = sync_bytes; j < closed.length / 8; j++) begin
            for (int i = 0; i < 8; i++)
              grid_byte[7 - i] = closed.transmitted[8 * j + i];
            if (result.data[j - sync_bytes] != grid_byte)
              bench_error($sformatf("model: track %0d tag %0d byte %0d decodes to %02h, sent %02h", track,
                                    result.tag, j - sync_bytes, result.data[j - sync_bytes], grid_byte));
          end
          bytes_checked++;
        end
      end
      else begin
        out_of_window_closed++;
      end
    end
    open_record[track] = record_index;
    open_offset[track] = position;
    open_bits[track] = 8 - position;
  endfunction

  // C1 output

  function automatic bit choose_ready();
    if (cycle >= stall_from && cycle < stall_until)
      return 0;
    return random.chance(ready_permille);
  endfunction

  function automatic void monitor_c1();
    bit ready;
    logic [83:0] outputs = {c1_data, c1_erase, c1_track, c1_segment, c1_last};

    if (!monitor_enable) begin
      c1_ready = random.below(2);
      hold_pending = 0;
      return;
    end

    // Outputs hold while c1_ready is low
    if (hold_pending) begin
      if (c1_valid !== 1'b1)
        bench_error($sformatf("c1_valid fell without a transfer, at cycle %0d", cycle));
      else if (outputs !== hold_value)
        bench_error($sformatf("C1 outputs changed while c1_ready was low, at cycle %0d", cycle));
    end
    if (c1_valid !== 1'b0 && c1_valid !== 1'b1)
      bench_error($sformatf("c1_valid is %b at cycle %0d", c1_valid, cycle));

    ready = choose_ready();
    c1_ready = ready;
    if (c1_valid === 1'b1 && ready)
      take_beat();
    hold_pending = c1_valid === 1'b1 && !ready;
    hold_value = outputs;
  endfunction

  function automatic void take_beat();
    if ($isunknown({c1_track, c1_segment, c1_last}))
      bench_error($sformatf("%s: unknown C1 track, tag or last at cycle %0d", test, cycle));
    if (!segment_open) begin
      segment_open = 1;
      segment_beat = 0;
      segment_track = c1_track;
      segment_tag = c1_segment;
      segment_data.delete();
      segment_erase.delete();
      segment_beats_expected = model.seg_blocks - model.sync_blocks;
    end
    else if (c1_track !== segment_track || c1_segment !== segment_tag) begin
      bench_error($sformatf("%s: track or tag changed inside a segment: track %0d tag %0d, then track %0d tag %0d",
                            test, segment_track, segment_tag, c1_track, c1_segment));
    end

    for (int i = 0; i < 8; i++) begin
      segment_data.push_back(c1_data[8 * i +: 8]);
      segment_erase.push_back(c1_erase[i]);
      if ($isunknown(c1_data[8 * i +: 8]) || $isunknown(c1_erase[i]))
        bench_error($sformatf("%s: unknown C1 data on track %0d tag %0d", test, segment_track, segment_tag));
    end
    segment_beat++;

    if (c1_last === 1'b1) begin
      if (segment_beat != segment_beats_expected)
        bench_error($sformatf("%s: c1_last on beat %0d of a %0d-beat segment, track %0d tag %0d", test,
                              segment_beat - 1, segment_beats_expected, segment_track, segment_tag));
      finish_segment();
    end
    else if (segment_beat >= segment_beats_expected) begin
      bench_error($sformatf("%s: no c1_last on beat %0d, track %0d tag %0d", test, segment_beat - 1,
                            segment_track, segment_tag));
    end
  endfunction

  function automatic void finish_segment();
    idr_segment_t expected;
    expectation_t expectation;
    int track = segment_track;
    int mismatches = 0;
    int first_byte = -1;
    bit all_erased = 1;
    bit lost = 0;
    string detail = "";

    segment_open = 0;
    if (!lossy) begin
      if (expected_queue.size() == 0) begin
        bench_error($sformatf("%s: C1 sent track %0d tag %0d, and no segment is expected", test, segment_track,
                              segment_tag));
        return;
      end
      expectation = expected_queue.pop_front();
    end
    else begin
      if (track_queue[track].size() == 0) begin
        bench_error($sformatf("%s: C1 sent track %0d tag %0d, and no segment of that track is expected", test,
                              segment_track, segment_tag));
        return;
      end
      expectation = track_queue[track].pop_front();
    end
    expected = expectation.segment;
    while (held.size() > 0 && held[0].close_index <= expectation.close_index) begin
      held_words[held[0].track] -= held[0].words;
      void'(held.pop_front());
    end

    if (segment_track != expected.track || segment_tag != expected.tag)
      bench_error($sformatf("%s: at cycle %0d C1 sent track %0d tag %0d, expected track %0d tag %0d", test, cycle,
                            segment_track, segment_tag, expected.track, expected.tag));
    if (segment_data.size() != expected.data.size())
      bench_error($sformatf("%s: track %0d tag %0d has %0d bytes, expected %0d", test, segment_track, segment_tag,
                            segment_data.size(), expected.data.size()));

    for (int j = 0; j < segment_data.size() && j < expected.data.size(); j++) begin
      if (!segment_erase[j] || segment_data[j] != 0)
        all_erased = 0;
      if (segment_data[j] != expected.data[j] || segment_erase[j] != expected.erase[j]) begin
        if (mismatches < 8)
          detail = {detail, $sformatf(" byte %0d: %02h/%0d expected %02h/%0d;", j, segment_data[j], segment_erase[j],
                                      expected.data[j], expected.erase[j])};
        if (first_byte < 0)
          first_byte = j;
        mismatches++;
      end
    end

    // An overrun or a full queue turns a decoded segment into erasures
    if (mismatches > 0 && lossy && all_erased && !expected.erased) begin
      lost = 1;
      mismatches = 0;
    end
    if (mismatches > 0)
      bench_error($sformatf("%s: at cycle %0d track %0d tag %0d differs in %0d bytes, first byte %0d:%s", test,
                            cycle, segment_track, segment_tag, mismatches, first_byte, detail));

    if (trace)
      bench_note($sformatf("C1 track %0d tag %0d%s", segment_track, segment_tag, lost ? " lost" : ""));
    completed_total++;
    completed_track[track]++;
    pending_track[track]--;
    pending_total--;
    if (lost) begin
      lost_track[track]++;
      lost_total++;
    end
    if (expected.erased || lost) begin
      erased_track[track]++;
      erased_total++;
    end
    else begin
      decoded_track[track]++;
      decoded_total++;
      slips_track[track] += expected.slips;
    end
    foreach (segment_erase[j])
      erased_bytes += segment_erase[j];

    // Throughput window
    if (completed_total == window_first) begin
      window_start = cycle;
      window_start_ns = $realtime;
      window_min_backlog = pending_total;
    end
    if (window_first >= 0 && completed_total == window_first + window_length) begin
      window_end = cycle;
      window_end_ns = $realtime;
    end
  endfunction

  // Register ring access

  task automatic reg_write(input int address, input bit [31:0] data);
    int id;
    ring.send(0, 1, address[7:0], data, 2'b00, 0, 2'b01, data, 32'hFFFF_FFFF, id);
    model.write_register(address, data);
  endtask

  // A write that the block must not perform, or that changes nothing the model keeps
  task automatic reg_write_only(input int address, input bit [31:0] data, input bit [1:0] status = 2'b01);
    int id;
    ring.send(0, 1, address[7:0], data, 2'b00, 0, status, data, 32'hFFFF_FFFF, id);
  endtask

  task automatic reg_expect(input int address, input bit [31:0] value, input bit [31:0] mask = 32'hFFFF_FFFF,
                            input bit [1:0] status = 2'b01);
    int id;
    ring.send(0, 0, address[7:0], 0, 2'b00, 0, status, value, mask, id);
  endtask

  task automatic reg_read(input int address, output bit [31:0] value);
    int id;
    ring.send(0, 0, address[7:0], 0, 2'b00, 0, 2'b01, 0, 0, id);
    ring.wait_result(id, value);
  endtask

  task automatic ring_wait();
    ring.drain();
    tick(1);
  endtask

  // Known-bit table, and the grid templates that follow it
  task automatic known_field(input int field, input bit enable, input int start, input int length_code,
                             input bit [31:0] value);
    reg_write(ADDRESS_KNOWN + 2 * field + 1, value);
    reg_write(ADDRESS_KNOWN + 2 * field, {16'h0, enable, 5'(length_code), 10'(start)});
  endtask

  task automatic load_table_default();
    known_field(0, 1, 0, 31, RESYNC_PATTERN);
    known_field(1, 1, 32, 15, HEADER_PATTERN);
    update_templates();
  endtask

  function automatic void update_templates();
    bit value;
    for (int t = 0; t < TRACKS; t++) begin
      channel[t].length = 64 * model.seg_blocks;
      for (int k = 0; k < GRID_LIMIT; k++)
        channel[t].template_bit[k] = model.known_bit(k, value) ? int'(value) : -1;
    end
  endfunction

  task automatic configure(input bit [31:0] value);
    reg_write(ADDRESS_CONFIG, value);
    update_templates();
  endtask

  // Counters and status against the model, or against what C1 showed when
  // segments were lost
  task automatic check_counters();
    for (int t = 0; t < TRACKS; t++) begin
      reg_expect(ADDRESS_SLIPS + t, lossy ? slips_track[t] : model.slips[t]);
      reg_expect(ADDRESS_ERASED + t, lossy ? erased_track[t] : model.erased[t]);
      if (lossy && lost_track[t] == 0 && slips_track[t] != model.slips[t])
        bench_error($sformatf("%s: track %0d lost no segment, and its slips differ from the model", test, t));
    end
    ring_wait();
  endtask

  task automatic check_status(input bit overrun = 0, input bit queue_full = 0);
    bit [31:0] value = {26'h0, model.status_length_saturated, 1'b0, model.status_no_path, queue_full, overrun,
                        model.status_out_of_window};
    reg_expect(ADDRESS_STATUS, value);
    ring_wait();
  endtask

  // Resets

  task automatic power_up();
    rst_n = 0;
    fork
      ring.power_up(6);
      begin
        tick(12);
        rst_n = 1;
        reset_rise = cycle;
        tick(2);
        monitor_enable = 1;
      end
    join
    tick(4);
  endtask

  // Restart the read channel of every track after a core reset
  function automatic void restart_tracks();
    for (int t = 0; t < TRACKS; t++) begin
      channel[t].flush();
      open_record[t] = -1;
      open_bits[t] = 0;
      plans[t].delete();
    end
  endfunction

  // Core reset alone. Beats stop two cycles ahead, so that none reaches the
  // first two edges after the fall, and the output is judged until the third.
  // The model and the read channel restart while the reset is held.
  task automatic core_reset_fall(input bit junk);
    traffic_hold = 1;
    tick(1);
    rst_n = 0;
    reset_fall = cycle;
    reset_rise = NEVER;
    tick(1);
    monitor_enable = 0;
    segment_open = 0;
    model.reset();
    expected_queue.delete();
    for (int t = 0; t < TRACKS; t++) begin
      track_queue[t].delete();
      pending_track[t] = 0;
    end
    pending_total = 0;
    held.delete();
    for (int t = 0; t < TRACKS; t++)
      held_words[t] = 0;
    restart_tracks();
    update_templates();
    tick(1);
    junk_beats = junk;
  endtask

  // Beats go on from the first cycle after the synchronized reset ends, so
  // the driver runs again from the third edge after the rise.
  task automatic core_reset_rise();
    rst_n = 1;
    reset_rise = cycle;
    tick(1);
    junk_beats = 0;
    monitor_enable = 1;
    traffic_hold = 0;
    first_beat_cycle = -1;
  endtask

  // rst_n is low for the given number of rising edges of clk
  task automatic core_reset(input int edges, input bit junk);
    core_reset_fall(junk);
    tick(edges - 2);
    core_reset_rise();
  endtask

  // Traffic control

  task automatic set_track(input int track, input int period, input int burst = 1, input int delay = 0);
    track_period[track] = period;
    track_burst[track] = burst;
    burst_left[track] = burst;
    track_due[track] = cycle + 1 + delay;
  endtask

  task automatic start_track(input int track, input int period, input int preamble, input int delay = 0);
    channel[track].add_preamble(preamble);
    set_track(track, period, 1, delay);
  endtask

  function automatic int plans_with_marks(int track);
    int count = 0;
    foreach (plans[track][i])
      count += plans[track][i].missing_mark ? 0 : 1;
    return count;
  endfunction

  // Send the queued plans of a track and the mark that closes the last one
  function automatic void limit_to_plans(int track);
    mark_limit[track] = marks_sent[track] + plans_with_marks(track) + 1;
  endfunction

  function automatic bit tracks_done();
    for (int t = 0; t < TRACKS; t++) begin
      if (track_period[t] <= 0)
        continue;
      if (mark_limit[t] < 0 || marks_sent[t] < mark_limit[t])
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_tracks_done(input longint limit);
    longint start = cycle;
    while (!tracks_done()) begin
      tick(1);
      if (cycle - start > limit)
        bench_error($sformatf("%s: traffic did not finish in %0d cycles", test, limit));
    end
  endtask

  function automatic bit output_idle();
    if (segment_open || expected_queue.size() > 0 || model.expected.size() > 0)
      return 0;
    for (int t = 0; t < TRACKS; t++)
      if (track_queue[t].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_output(input longint limit);
    longint start = cycle;
    while (!output_idle()) begin
      tick(1);
      if (cycle - start > limit) begin
        for (int t = 0; t < TRACKS; t++)
          if (track_queue[t].size() > 0)
            bench_note($sformatf("track %0d still expects tag %0d and %0d more", t, track_queue[t][0].segment.tag,
                                 track_queue[t].size() - 1));
        if (expected_queue.size() > 0)
          bench_note($sformatf("still expected: track %0d tag %0d and %0d more", expected_queue[0].segment.track,
                               expected_queue[0].segment.tag, expected_queue.size() - 1));
        bench_error($sformatf("%s: C1 output did not finish in %0d cycles", test, limit));
      end
    end
    tick(20);
    if (c1_valid !== 1'b0)
      bench_error($sformatf("%s: c1_valid is high after every expected segment", test));
  endtask

  task automatic stop_traffic();
    traffic_enable = 0;
    for (int t = 0; t < TRACKS; t++)
      track_period[t] = 0;
  endtask

  task automatic wait_until_completed(input int count, input longint limit);
    longint start = cycle;
    while (completed_total < count) begin
      tick(1);
      if (cycle - start > limit)
        bench_error($sformatf("%s: only %0d segments reached C1 in %0d cycles", test, completed_total, limit));
    end
  endtask

  // Runs

  initial begin
    rst_n = 0;
    rc_valid = 0;
    rc_track = 0;
    rc_soft = 0;
    rc_mark = 0;
    rc_mark_pos = 0;
    rc_dropout = 0;
    c1_ready = 0;
    pt_in = 0;
    scan_en = 0;
    scan_in = 0;
    for (int i = 0; i < 3; i++)
      pass_sent[i] = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    random = new(seed);
    model = new();
    for (int t = 0; t < TRACKS; t++) begin
      channel[t] = new(t, seed);
      track_period[t] = 0;
      track_burst[t] = 1;
      burst_left[t] = 1;
      track_due[t] = 0;
      mark_limit[t] = -1;
      marks_sent[t] = 0;
      auto_plans[t] = 1;
      pending_track[t] = 0;
      open_record[t] = -1;
      open_offset[t] = 0;
      open_bits[t] = 0;
      held_words[t] = 0;
      completed_track[t] = 0;
      decoded_track[t] = 0;
      erased_track[t] = 0;
      lost_track[t] = 0;
      slips_track[t] = 0;
    end
    update_templates();
    bench_note($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns));

    case (test)
      "workload": run_workload();
      "edges": run_edges();
      "window": run_window();
      "stall": run_stall();
      "pressure": run_pressure();
      "weak": run_weak();
      "resets": begin
        run_resets();
        access_reset_sweep();
      end
      "registers": run_registers();
      "known": run_known();
      "mix": run_mix();
      "metric": run_metric();
      default: bench_error($sformatf("unknown test %s", test));
    endcase

    bench_note($sformatf("%0d beats in, %0d segments out (%0d decoded, %0d erased, %0d lost), %0d erased bytes, %0d cycles",
                         beats_sent, completed_total, decoded_total, erased_total, lost_total, erased_bytes, cycle));
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d mismatches, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Sustained traffic on every track with segments always waiting. The
  // tracks start at one beat per cycle until 14 segments wait for C1, and
  // then every track runs at 100 Mb/s, so the queue drains slowly while the
  // throughput is measured.
  task automatic run_workload();
    real steps;
    real cycles;

    watchdog_cycles = 120000;
    idle_noise = 0;
    drift_span = 3;
    power_up();
    load_table_default();
    ring_wait();

    backlog_cap = 14;
    window_first = 2;
    window_length = 24;
    for (int t = 0; t < TRACKS; t++)
      start_track(t, 8, 8 + random.below(8), t);
    traffic_enable = 1;
    while (pending_total < backlog_cap)
      tick(1);
    for (int t = 0; t < TRACKS; t++)
      set_track(t, 72, 1, 9 * t);

    while (window_end < 0)
      tick(1);
    stop_traffic();
    wait_output(20000);

    steps = real'(64 * model.seg_blocks * window_length);
    cycles = real'(window_end - window_start);
    bench_note($sformatf("window: %0d segments from cycle %0d to %0d, at least %0d segments in flight",
                         window_length, window_start, window_end, window_min_backlog));
    if (window_min_backlog < 3)
      bench_error($sformatf("workload: only %0d segments in flight during the window, so the queue ran empty",
                            window_min_backlog));
    $display("FIGURE steps_per_kcycle %0.1f", 1000.0 * steps / cycles);
    $display("FIGURE workload_start_ns %0.0f", window_start_ns);
    $display("FIGURE workload_end_ns %0.0f", window_end_ns);

    check_counters();
    check_status();
  endtask

  // Start offsets, end drifts of -1, +1 and +7 in a row, last data bits with
  // both first bits of the next segment, the window edges, and a burst of
  // back-to-back beats on one track while its segments are decoded
  task automatic run_edges();
    int drifts[6] = '{-1, 1, 7, 2, 3, -2};
    bit found;

    watchdog_cycles = 160000;
    ready_permille = 800;
    power_up();

    // Grid bit 0 is left out of the table so that it can be 0 or 1
    known_field(0, 1, 1, 30, RESYNC_PATTERN);
    known_field(1, 1, 32, 15, HEADER_PATTERN);
    update_templates();
    ring_wait();

    foreach (drifts[i])
      plans[0].push_back(plan_normal(drifts[i], 0));
    for (int i = 0; i < 4; i++) begin
      segment_plan_t plan = plan_normal(random.range(-2, 2));
      plan.last_bit = (i >> 1) & 1;
      plan.first_bit = i & 1;
      plans[1].push_back(plan);
    end
    plans[3].push_back(plan_normal(WINDOW, 0));
    plans[3].push_back(plan_normal(-WINDOW, 0));
    plans[3].push_back(plan_normal(WINDOW, 1));
    for (int t = 0; t < TRACKS; t++) begin
      if (plans[t].size() == 0)
        for (int i = 0; i < 3; i++)
          plans[t].push_back(plan_normal(random.range(-WINDOW, WINDOW)));
      limit_to_plans(t);
      start_track(t, t == 0 ? 40 : 80, t == 0 ? 8 : t, t);
    end
    traffic_enable = 1;
    wait_tracks_done(120000);
    wait_output(40000);

    // Track 2 alone, in bursts of 16 back-to-back beats at the average rate
    for (int i = 0; i < 4; i++)
      plans[2].push_back(plan_normal(random.range(-WINDOW, WINDOW)));
    limit_to_plans(2);
    set_track(2, 9, 16);
    wait_tracks_done(40000);
    stop_traffic();
    wait_output(40000);

    for (int i = 0; i < 8; i++)
      if (!offset_seen[i])
        bench_error($sformatf("edges: no decoded segment started at bit %0d of a beat", i));
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++)
        if (!ending_seen[i][j])
          bench_error($sformatf("edges: no decoded segment with last data bit %0d before first bit %0d", i, j));
    found = 0;
    for (int i = 0; i + 2 < decoded_drift[0].size(); i++)
      if (decoded_drift[0][i] == -1 && decoded_drift[0][i + 1] == 1 && decoded_drift[0][i + 2] == 7)
        found = 1;
    if (!found)
      bench_error("edges: track 0 decoded no segments with end drifts -1, +1, +7 in a row");

    check_counters();
    check_status();
  endtask

  // Segments out of window at both ends, a missed mark, rounding of the
  // erased-segment count and a received length that saturates
  task automatic run_window();
    int lengths[5] = '{100, 480, 479, 1440, 1439};
    segment_plan_t plan;

    watchdog_cycles = 120000;
    ready_permille = 900;
    power_up();
    load_table_default();
    ring_wait();

    plans[0].push_back(plan_normal(0));
    plans[0].push_back(plan_normal(WINDOW, 0));
    plans[0].push_back(plan_normal(-WINDOW, 0));
    plans[0].push_back(plan_normal(WINDOW + 1, 0));
    plans[0].push_back(plan_normal(-WINDOW - 1, 0));
    plans[0].push_back(plan_normal(1));

    plans[1].push_back(plan_normal(0));
    plans[1].push_back(plan_normal(25, 0));
    plans[1].push_back(plan_normal(-25, 0));
    plans[1].push_back(plan_normal(0));
    plan = plan_normal(0);
    plan.missing_mark = 1;
    plans[1].push_back(plan);
    plans[1].push_back(plan_normal(-1));

    plans[2].push_back(plan_normal(0));
    foreach (lengths[i]) begin
      plans[2].push_back(plan_raw(lengths[i]));
      if (i % 2 == 1)
        plans[2].push_back(plan_normal(2));
    end
    plans[2].push_back(plan_normal(0));

    for (int t = 0; t < 3; t++) begin
      limit_to_plans(t);
      start_track(t, 27, random.below(16), 9 * t);
    end
    traffic_enable = 1;
    wait_tracks_done(100000);
    wait_output(30000);

    // One track alone past the saturation of its received-bit count. It
    // holds no segment while it writes the long one, so nothing is overrun.
    plans[3].push_back(plan_normal(0));
    plans[3].push_back(plan_raw(17000));
    plans[3].push_back(plan_normal(0));
    mark_limit[3] = 2;
    channel[3].add_preamble(3);
    set_track(3, 1, 16);
    wait_tracks_done(30000);
    wait_output(30000);
    overrun_guard = 0;
    mark_limit[3] = 4;
    wait_tracks_done(30000);
    stop_traffic();
    wait_output(30000);

    // Tags wrap after 256 segments of one track
    for (int i = 0; i < 262; i++)
      plans[5].push_back(plan_raw(random.range(480, 520)));
    limit_to_plans(5);
    overrun_guard = 1;
    channel[5].add_preamble(1);
    set_track(5, 1, 16);
    traffic_enable = 1;
    wait_tracks_done(40000);
    stop_traffic();
    wait_output(30000);
    if (model.erased[5] < 262)
      bench_error("window: track 5 did not pass 256 segments");

    if (!model.status_length_saturated)
      bench_error("window: the model saw no saturated length");
    if (out_of_window_closed < 10)
      bench_error($sformatf("window: only %0d segments closed out of window", out_of_window_closed));
    check_counters();
    check_status();

    // Sticky status bits clear by writing 1
    reg_write(ADDRESS_STATUS, 32'h0000_0000);
    reg_expect(ADDRESS_STATUS, 32'h0000_0021);
    reg_write(ADDRESS_STATUS, 32'h0000_0001);
    reg_expect(ADDRESS_STATUS, 32'h0000_0020);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STATUS, 32'h0000_0000);
    ring_wait();

    missed_under_load();
  endtask

  // Eight tracks at 100 Mb/s with their marks close together, and a mark
  // missed on track 7, which closes last in its round, so that seven decoded
  // segments wait ahead of its merged segment. The merged segment stands for
  // two erased segments, and nothing else of the track may be lost.
  task automatic missed_under_load();
    segment_plan_t plan;

    core_reset(8, 0);
    watchdog_cycles = cycle + 120000;
    ready_permille = 1000;
    overrun_guard = 0;
    load_table_default();
    ring_wait();

    for (int t = 0; t < TRACKS; t++) begin
      for (int i = 0; i < 5; i++) begin
        plan = plan_normal(random.range(-2, 2));
        plan.missing_mark = t == 7 && i == 2;
        plans[t].push_back(plan);
      end
      limit_to_plans(t);
      start_track(t, 72, t == 7 ? 40 + random.below(16) : random.below(16), 9 * t);
    end
    traffic_enable = 1;
    wait_tracks_done(100000);
    stop_traffic();
    wait_output(30000);
    if (model.erased[7] != 2)
      bench_error($sformatf("window: the model sent %0d erased segments of track 7, not 2", model.erased[7]));
    check_counters();
    check_status();
  endtask

  // c1_ready low for 20 us and then for 30 us with every track running. Four
  // tracks run fast enough to overrun their buffers, and the other four send
  // short out-of-window segments that fill the descriptor queue. The two
  // stalls swap the roles, so that every track overruns.
  task automatic run_stall();
    watchdog_cycles = 200000;
    lossy = 1;
    overrun_guard = 0;
    power_up();
    load_table_default();
    ring_wait();

    for (int t = 0; t < TRACKS; t++)
      start_track(t, 72, random.below(16), 9 * t);
    traffic_enable = 1;
    wait_until_completed(4, 40000);
    stall_phase(0, 20.0);
    wait_until_completed(completed_total + 8, 40000);
    stall_phase(4, 30.0);
    send_held_losses();
    stop_traffic();
    wait_output(40000);

    bench_note($sformatf("stall: %0d segments lost", lost_total));
    for (int t = 0; t < TRACKS; t++) begin
      bench_note($sformatf("stall: track %0d lost %0d segments that C1 shows", t, lost_track[t]));
      if (lost_track[t] == 0)
        bench_error($sformatf("stall: track %0d lost no segment", t));
    end
    check_counters();
    check_status(1, 1);
  endtask

  task automatic stall_phase(input int fast_first, input real microseconds);
    int stall_cycles = int'(1000.0 * microseconds / period_ns) + 1;
    bit [31:0] value;
    bit fast;

    stall_from = cycle + 1;
    stall_until = stall_from + stall_cycles;
    for (int t = 0; t < TRACKS; t++) begin
      fast = (t - fast_first + TRACKS) % TRACKS < 4;
      plans[t].delete();
      auto_plans[t] = fast;
      mark_limit[t] = -1;
      if (!fast)
        for (int i = 0; i < 6; i++)
          plans[t].push_back(plan_raw(random.range(480, 560)));
      set_track(t, fast ? 54 : 108, 1, 7 * t);
    end
    tick(stall_cycles - 2500);
    reg_read(ADDRESS_QUEUE, value);
    bench_note($sformatf("stall: QUEUE reads %0d near the end of the stall", value));
    if (value > 16)
      bench_error($sformatf("stall: QUEUE reads %08h", value));
    while (cycle < stall_until)
      tick(1);

    // Every track closes three more segments after the stall
    for (int t = 0; t < TRACKS; t++) begin
      plans[t].delete();
      auto_plans[t] = 1;
      mark_limit[t] = marks_sent[t] + 3;
      set_track(t, 72, 1, 9 * t);
    end
    wait_tracks_done(60000);
    for (int t = 0; t < TRACKS; t++) begin
      mark_limit[t] = -1;
      set_track(t, 72, 1, 9 * t);
    end
  endtask

  // After the last stall, each track sends the marks that its held losses
  // need. A lost count waits for the next mark of its track that finds room
  // (plan, "Overrun and lost segments"), so a track whose closed segments are
  // still expected once C1 has been quiet for STALL_QUIET cycles holds one,
  // and sends one more mark. A track that still holds losses after
  // STALL_CLOSING_ROUNDS such marks fails the test. C1 must go quiet within
  // the 40,000 cycles that wait_output allows after the last mark.
  parameter int STALL_QUIET = 4000;
  parameter int STALL_CLOSING_ROUNDS = 4;

  task automatic send_held_losses();
    int holding;
    int rounds = 0;
    longint start;
    longint quiet_from;
    int completed_before;

    // Each track stops at the beat that carries its next mark
    for (int t = 0; t < TRACKS; t++)
      mark_limit[t] = marks_sent[t];
    forever begin
      // Wait for C1 to finish what the block can send
      start = cycle;
      quiet_from = cycle;
      completed_before = completed_total;
      while (!output_idle() && cycle - quiet_from < STALL_QUIET) begin
        tick(1);
        if (cycle - start > 40000) begin
          bench_error($sformatf("%s: C1 output did not go quiet in %0d cycles", test, 40000));
          return;
        end
        if (completed_total != completed_before || segment_open) begin
          quiet_from = cycle;
          completed_before = completed_total;
        end
      end
      holding = 0;
      for (int t = 0; t < TRACKS; t++)
        if (track_queue[t].size() > 0)
          holding++;
      if (holding == 0)
        break;
      if (rounds == STALL_CLOSING_ROUNDS) begin
        for (int t = 0; t < TRACKS; t++)
          if (track_queue[t].size() > 0)
            bench_note($sformatf("stall: track %0d still expects tag %0d and %0d more", t,
                                 track_queue[t][0].segment.tag, track_queue[t].size() - 1));
        bench_error($sformatf("stall: %0d tracks hold lost segments after %0d closing marks", holding, rounds));
        return;
      end
      rounds++;
      for (int t = 0; t < TRACKS; t++)
        if (track_queue[t].size() > 0) begin
          bench_note($sformatf("stall: track %0d sends closing mark %0d for %0d segments still expected", t,
                               rounds, track_queue[t].size()));
          mark_limit[t] = marks_sent[t] + 1;
        end
      wait_tracks_done(60000);
    end
    bench_note($sformatf("stall: %0d closing rounds after the last stall", rounds));
  endtask

  // A 2,000-cycle C1 stall in mid-traffic at L = 960, then short segments
  // (L = 256) back to back with another 2,000-cycle stall
  task automatic run_pressure();
    watchdog_cycles = 150000;
    ready_permille = 900;
    power_up();
    load_table_default();
    ring_wait();

    for (int t = 0; t < TRACKS; t++) begin
      mark_limit[t] = 3;
      start_track(t, 72, random.below(16), 9 * t);
    end
    traffic_enable = 1;
    wait_until_completed(3, 40000);
    stall_from = cycle + 1;
    stall_until = stall_from + 2000;
    wait_tracks_done(60000);
    stop_traffic();
    wait_output(30000);
    check_counters();

    core_reset(8, 0);
    configure(32'h0066_3214);
    load_table_default();
    ring_wait();
    backlog_cap = 14;
    ready_permille = 700;
    for (int t = 0; t < TRACKS; t++) begin
      mark_limit[t] = 9;
      marks_sent[t] = 0;
      start_track(t, 8, random.below(16), t);
    end
    traffic_enable = 1;
    wait_until_completed(completed_total + 12, 20000);
    stall_from = cycle + 1;
    stall_until = stall_from + 2000;
    wait_tracks_done(60000);
    stop_traffic();
    wait_output(30000);
    check_counters();
    check_status();
  endtask

  // Zero-confidence values at every byte alignment, a byte whose one weak
  // bit has confidence 0, and other thresholds and penalties. rc_dropout
  // toggles throughout and must change nothing.
  task automatic run_weak();
    bit [31:0] configs[3] = '{CONFIG_DEFAULT, 32'h0093_241C, 32'h00F0_8735};

    watchdog_cycles = 150000;
    ready_permille = 850;
    dropout_noise = 1;
    power_up();

    foreach (configs[phase]) begin
      if (phase > 0)
        core_reset(6, 0);
      configure(configs[phase]);
      load_table_default();
      ring_wait();
      bench_note($sformatf("weak: CONFIG %08h", configs[phase]));

      for (int t = 0; t < TRACKS; t++) begin
        int bytes = 8 * model.seg_blocks;
        int first_data = 8 * model.sync_blocks;
        for (int i = 0; i < 2; i++) begin
          segment_plan_t plan = plan_normal(random.range(-WINDOW, WINDOW));
          if (phase == 0 && i == 0)
            plan.zero_run = 8 * (first_data + 4 + t) + t;
          else if (phase == 0) begin
            plan = plan_normal(0, 0);
            plan.quiet = 1;
            plan.clamp_byte = first_data + 6 + random.below(bytes - first_data - 12);
          end
          else
            plan.zero_run = 8 * random.range(first_data, bytes - 2) + random.below(8);
          plans[t].push_back(plan);
        end
        marks_sent[t] = 0;
        limit_to_plans(t);
        start_track(t, 72, random.below(16), 9 * t);
      end
      traffic_enable = 1;
      wait_tracks_done(60000);
      stop_traffic();
      wait_output(30000);
      check_counters();
      check_status();
    end

    for (int i = 0; i < 8; i++)
      if (!zero_seen[i])
        bench_error($sformatf("weak: no decoded segment with zero-confidence bits from bit %0d of a byte", i));
    if (clamp_checked < 4)
      bench_error($sformatf("weak: only %0d bytes with one confidence-0 bit were checked", clamp_checked));
  endtask

  // A core reset alone and a ring reset alone, both in mid-traffic, each
  // followed by an access in the first cycle after it
  task automatic run_resets();
    int id;
    bit [31:0] value;

    watchdog_cycles = 150000;
    ready_permille = 850;
    power_up();
    load_table_default();
    ring_wait();
    for (int t = 0; t < TRACKS; t++)
      start_track(t, 72, random.below(16), 9 * t);
    traffic_enable = 1;
    wait_until_completed(3, 40000);
    while (!(segment_open && segment_beat >= 3))
      tick(1);

    // Core reset for about 2.9 us, with ring frames that meet it
    fork
      begin
        tick(30);
        reg_expect(ADDRESS_ID, 0, 32'hFFFF_FFFF, 2'b10);
        reg_write_only(ADDRESS_CONFIG, 32'h0055_2134, 2'b10);
      end
    join_none
    core_reset_fall(1);

    // The first beat after the reset opens a segment of track 3
    channel[3].add_preamble(0);
    set_track(3, 72, 1, -1);
    for (int t = 0; t < TRACKS; t++)
      if (t != 3)
        start_track(t, 72, random.below(16), 2610 + 9 * t);
    tick(2600);
    core_reset_rise();
    tick(2);
    if (first_beat_cycle != reset_rise + 2 || first_beat_track != 3)
      bench_error($sformatf("resets: the first beat went to track %0d at cycle %0d, and rst_n rose at %0d",
                            first_beat_track, first_beat_cycle, reset_rise));
    ring_wait();
    reg_expect(ADDRESS_CONFIG, CONFIG_DEFAULT);
    reg_expect(ADDRESS_KNOWN, 0, 32'h0000_8000);
    reg_expect(ADDRESS_STATUS, 0);
    ring_wait();
    wait_until_completed(completed_total + 6, 60000);

    // Ring reset in the middle of a read frame
    ring.send(0, 0, ADDRESS_ID, 0, 2'b00, 0, 2'b01, ID_VALUE, 32'hFFFF_FFFF, id);
    while (ring.flight.size() == 0)
      tick(1);
    repeat (20) @(negedge ring_clk);
    ring.reset_pulse(5);
    reg_expect(ADDRESS_CONFIG, CONFIG_DEFAULT);
    repeat (3) @(negedge ring_clk);
    if (ring.last_start != ring.earliest_start)
      bench_error($sformatf("resets: the first frame after the ring reset started at ring cycle %0d, not %0d",
                            ring.last_start, ring.earliest_start));
    reg_expect(ADDRESS_ID, ID_VALUE);
    ring_wait();

    for (int t = 0; t < TRACKS; t++)
      mark_limit[t] = marks_sent[t] + 1;
    wait_tracks_done(40000);
    stop_traffic();
    wait_output(30000);
    check_counters();
    check_status();
  endtask

  // A core reset swept across ring accesses, from two ring_clk cycles before
  // the frame's last bit to five after it, with pulses of 4 to 20 cycles. A
  // write leaves with status 01 and is done, or with 10 and changes nothing;
  // a read leaves with 01 and the register's value, or with 10 and data 0,
  // which the ring host checks. KNOWN_VAL has no reset, so it shows whether a
  // write was done.
  task automatic access_reset_sweep();
    int id;
    bit [31:0] data;
    bit [1:0] status;
    bit [31:0] value;
    bit [31:0] known_value[16];
    bit [31:0] new_value;
    int field;
    int step = 0;
    int served = 0;
    int refused = 0;

    watchdog_cycles = cycle + 600000;
    for (int f = 0; f < 16; f++) begin
      known_value[f] = random.word();
      reg_write(ADDRESS_KNOWN + 2 * f + 1, known_value[f]);
    end
    ring_wait();
    for (int delay = 0; delay <= 126; delay += 2) begin
      for (int write = 1; write >= 0; write--) begin
        field = step % 16;
        new_value = random.word();
        ring.send(0, write, write ? 8'(ADDRESS_KNOWN + 2 * field + 1) : 8'(ADDRESS_ID), new_value, 2'b00, 0, 2'b01,
                  write ? new_value : ID_VALUE, 32'hFFFF_FFFF, id, 1);
        while (ring.waiting.size() > 0)
          @(negedge ring_clk);
        repeat (43) @(negedge ring_clk);
        @(cycle_done);
        tick(delay);
        core_reset(4 + (step * 7) % 17, 0);
        ring.wait_result(id, data);
        status = ring.result_status[id];
        ring.result_status.delete(id);
        if (status == 2'b01)
          served++;
        else
          refused++;
        if (write) begin
          tick(4);
          reg_read(ADDRESS_KNOWN + 2 * field + 1, value);
          if (value != (status == 2'b01 ? new_value : known_value[field]))
            bench_error($sformatf("resets: a write of KNOWN_VAL[%0d] left with status %02b, and the register holds %08h (old %08h, new %08h); rst_n fell %0d clk cycles after the frame's last bit",
                                  field, status, value, known_value[field], new_value, delay - 36));
          known_value[field] = value;
        end
        step++;
      end
    end
    bench_note($sformatf("resets: %0d accesses met by a core reset were served and %0d refused", served, refused));
    if (served == 0 || refused == 0)
      bench_error("resets: the core reset sweep did not meet both outcomes");
  endtask

  // Every register through the ring, reserved bits and frames for other blocks
  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] config_value;
    int id;
    int unlisted[8] = '{'h04, 'h07, 'h18, 'h3F, 'h60, 'h81, 'hC1, 'hFF};

    watchdog_cycles = 250000;
    power_up();

    // Read-only registers
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_write_only(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, ID_VALUE);
    reg_expect(ADDRESS_QUEUE, 0);
    reg_write_only(ADDRESS_QUEUE, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_QUEUE, 0);
    reg_expect(ADDRESS_STATUS, 0);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_STATUS, 0);

    // CONFIG fields and reserved bits
    reg_expect(ADDRESS_CONFIG, CONFIG_DEFAULT);
    reg_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CONFIG, CONFIG_FIELDS);
    for (int i = 0; i < 3; i++) begin
      config_value = random.word();
      config_value[3:0] = 4'(random.range(4, 15));
      config_value[5:4] = 2'(random.range(1, 3));
      reg_write(ADDRESS_CONFIG, config_value);
      reg_expect(ADDRESS_CONFIG, config_value & CONFIG_FIELDS);
    end

    // Unlisted addresses read 0 and writes to them change nothing
    reg_write(ADDRESS_CONFIG, CONFIG_DEFAULT);
    reg_write(ADDRESS_KNOWN, 32'h0000_0000);
    reg_write(ADDRESS_KNOWN + 1, 32'h0000_0000);
    foreach (unlisted[i]) begin
      reg_write_only(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0);
    end
    reg_expect(ADDRESS_CONFIG, CONFIG_DEFAULT);
    reg_expect(ADDRESS_KNOWN, 0);
    reg_expect(ADDRESS_KNOWN + 1, 0);
    reg_expect(ADDRESS_STATUS, 0);

    // Known-bit table
    for (int f = 0; f < 16; f++) begin
      bit [31:0] position = random.word();
      bit [31:0] known_value = random.word();
      reg_write(ADDRESS_KNOWN + 2 * f, position);
      reg_write(ADDRESS_KNOWN + 2 * f + 1, known_value);
      reg_expect(ADDRESS_KNOWN + 2 * f, position & 32'h0000_FFFF);
      reg_expect(ADDRESS_KNOWN + 2 * f + 1, known_value);
    end
    ring_wait();

    // Frames for blocks further on are forwarded, and served frames pass unchanged
    ring.send(1, 0, ADDRESS_ID, 32'h1234_5678, 2'b00, 0, 2'b00, 32'h1234_5678, 32'hFFFF_FFFF, id);
    ring.send(3, 1, ADDRESS_CONFIG, 32'h0011_2234, 2'b00, 2, 2'b00, 32'h0011_2234, 32'hFFFF_FFFF, id);
    ring.send(2, 1, ADDRESS_KNOWN + 1, 32'hA5A5_A5A5, 2'b00, 1, 2'b00, 32'hA5A5_A5A5, 32'hFFFF_FFFF, id);
    ring.send(0, 1, ADDRESS_CONFIG, 32'h0011_2234, 2'b01, 0, 2'b01, 32'h0011_2234, 32'hFFFF_FFFF, id);
    ring.send(0, 0, ADDRESS_ID, 32'h0BAD_F00D, 2'b10, 0, 2'b10, 32'h0BAD_F00D, 32'hFFFF_FFFF, id);
    ring.send(0, 1, ADDRESS_CONFIG, 32'h0011_2234, 2'b11, 0, 2'b11, 32'h0011_2234, 32'hFFFF_FFFF, id);
    reg_expect(ADDRESS_CONFIG, CONFIG_DEFAULT);
    reg_expect(ADDRESS_KNOWN + 1, model.known_value[0]);
    ring_wait();

    // Counters after a little traffic. Every track gets slips and an erased
    // segment, above or below the window, so that a clear that misses one
    // track shows.
    load_table_default();
    for (int f = 2; f < 16; f++)
      reg_write(ADDRESS_KNOWN + 2 * f, 32'h0000_0000);
    update_templates();
    ring_wait();
    ready_permille = 900;
    for (int t = 0; t < TRACKS; t++) begin
      plans[t].push_back(plan_normal(t % 2 == 0 ? -2 : 3, 1));
      plans[t].push_back(plan_normal(t % 2 == 0 ? WINDOW + 2 + t : -WINDOW - 2 - t));
      limit_to_plans(t);
      start_track(t, 72, random.below(16), 9 * t);
    end
    traffic_enable = 1;
    wait_tracks_done(60000);
    stop_traffic();
    wait_output(30000);
    for (int t = 0; t < TRACKS; t++)
      if (model.slips[t] == 0 || model.erased[t] == 0)
        bench_error($sformatf("registers: track %0d has no slips or no erased segment to count", t));

    // Reads leave counters and status as they are
    check_counters();
    check_status();
    check_counters();
    check_status();

    // Counters clear on any write
    for (int t = 0; t < TRACKS; t++) begin
      reg_write(ADDRESS_SLIPS + t, random.word());
      reg_write(ADDRESS_ERASED + t, random.word());
    end
    check_counters();
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    check_status();
  endtask

  // Known bits that decide a segment, field priority, disabled fields and
  // fields past the end of the grid
  task automatic run_known();
    segment_record_t record;
    bit [3:0] received[$];
    bit pruned_found;
    bit plain_found;
    bit pruned_bits[$];
    bit plain_bits[$];
    int pruned_drift[$];
    int plain_drift[$];
    int branch[$];
    bit enable_copy[16];
    int plain_errors;
    bit path_differs;
    bit found = 0;

    watchdog_cycles = 150000;
    ready_permille = 900;
    power_up();
    load_table_default();
    known_field(2, 1, 400, 31, 32'h5555_5555);
    known_field(3, 1, 608, 31, random.word());
    known_field(4, 1, 600, 15, random.word());
    known_field(5, 0, 700, 31, random.word());
    known_field(6, 1, 1000, 31, random.word());
    known_field(7, 1, 777, 0, 32'h0000_0001);
    known_field(8, 1, 944, 31, random.word());
    for (int f = 9; f < 16; f++)
      known_field(f, 0, random.below(1024), random.below(32), random.word());
    update_templates();
    ring_wait();

    // A segment that only the table decodes right: a deletion and an
    // insertion a few bits apart in field 2, with weak bits between them
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      segment_plan_t plan = plan_normal(0, 1);
      int start = random.range(402, 418);
      plan.quiet = 1;
      plan.event_low = start;
      plan.event_high = start + random.range(3, 8);
      plan.low_start = start - 2;
      plan.low_end = plan.event_high + 2;
      record = channel[0].make_segment(plan);

      received.delete();
      foreach (record.received[i])
        received.push_back(record.received[i][2:0] == 0 ? {record.received[i][3], 3'd1} : record.received[i]);
      model.decode(received, record.length, pruned_found, pruned_bits, pruned_drift, branch);
      enable_copy = model.known_enable;
      for (int f = 0; f < 16; f++)
        model.known_enable[f] = 0;
      model.decode(received, record.length, plain_found, plain_bits, plain_drift, branch);
      model.known_enable = enable_copy;

      plain_errors = 0;
      path_differs = 0;
      for (int k = 0; k < record.length; k++) begin
        if (!plain_found || plain_bits[k] != record.transmitted[k])
          plain_errors++;
        if (!plain_found || plain_drift[k] != record.drift[k])
          path_differs = 1;
      end
      found = pruned_found && plain_errors > 0 && path_differs;
      for (int k = 0; k < record.length && found; k++)
        if (pruned_bits[k] != record.transmitted[k])
          found = 0;
      if (found)
        bench_note($sformatf("known: case after %0d tries, without the table %0d bits wrong on another path",
                             attempt + 1, plain_errors));
    end
    if (!found)
      bench_error("known: no segment that the table decodes right and the plain trellis wrong");

    record.check_bytes = 1;
    for (int t = 0; t < TRACKS; t++) begin
      for (int i = 0; i < 2; i++)
        plans[t].push_back(plan_normal(random.range(-WINDOW, WINDOW)));
      limit_to_plans(t);
      if (t == 0)
        mark_limit[t]++;
    end
    channel[0].add_preamble(5);
    channel[0].add_segment(plans[0].pop_front());
    channel[0].commit(record);
    for (int t = 0; t < TRACKS; t++)
      start_track(t, 72, t == 0 ? 0 : random.below(16), 9 * t);
    traffic_enable = 1;
    wait_tracks_done(60000);
    stop_traffic();
    wait_output(30000);
    if (bytes_checked != 1)
      bench_error("known: the decisive segment was not decoded");
    check_counters();
    check_status();
  endtask

  // Random configurations and known-bit tables, end drifts over the whole
  // window, noisy soft values, high penalties, and bursts of beats while
  // segments are decoded
  task automatic run_mix();
    bit [31:0] value;
    int length;
    int start;

    watchdog_cycles = 200000;
    power_up();
    for (int phase = 0; phase < 2; phase++) begin
      if (phase > 0)
        core_reset(4, 0);

      value = 0;
      value[3:0] = 4'(random.range(phase == 0 ? 8 : 4, 15));
      value[5:4] = 2'(random.below(4));
      value[10:8] = 3'(random.below(8));
      value[15:12] = 4'(random.below(10));
      value[19:16] = 4'(random.range(phase == 0 ? 8 : 0, 15));
      value[23:20] = 4'(random.range(phase == 0 ? 8 : 0, 15));
      configure(value);
      length = 64 * model.seg_blocks;
      for (int f = 0; f < 16; f++) begin
        start = f < 2 ? 32 * f : random.below(length + 32);
        known_field(f, f < 2 || random.chance(750), start, random.below(32), random.word());
      end
      update_templates();
      ring_wait();
      bench_note($sformatf("mix: CONFIG %08h", value));

      ready_permille = random.range(700, 950);
      for (int t = 0; t < TRACKS; t++) begin
        channel[t].confidence_weight = '{2, 8, 8, 10, 12, 15, 15, 30};
        channel[t].error_permille = '{450, 350, 200, 100, 60, 40, 25, 15};
        channel[t].pair_limit = 6;
        for (int i = 0; i < 3; i++)
          plans[t].push_back(plan_normal(random.range(-WINDOW, WINDOW)));
        marks_sent[t] = 0;
        limit_to_plans(t);
        start_track(t, 72, random.below(16), 9 * t);
        track_burst[t] = random.range(1, 16);
      end
      traffic_enable = 1;
      wait_until_completed(completed_total + 6, 60000);
      stall_from = cycle + 1;
      stall_until = stall_from + random.range(300, 1500);
      wait_tracks_done(100000);
      stop_traffic();
      wait_output(40000);
      check_counters();
      check_status();
    end
  endtask

  // Path metrics over their range and past the modulo wrap. Quiet segments
  // take their metric from the end drift, the penalty and confident wrong
  // bits under known fields (7 each), and the confidence of the last bit
  // decides between the two end states by 1 to 7. Short segments cover
  // every end drift three times, two of them with the metric of (e, 0) in
  // the upper half of each 128 and a last bit of 1.
  task automatic run_metric();
    bit [31:0] value;
    int length;
    int start;
    int drift;
    int penalty;
    int errors;
    int index;

    watchdog_cycles = 200000;
    ready_permille = 950;
    power_up();
    for (int phase = 0; phase < 2; phase++) begin
      if (phase > 0)
        core_reset(4, 0);

      value = CONFIG_DEFAULT;
      value[3:0] = phase == 0 ? 4'd4 : 4'd15;
      value[19:16] = 4'(random.range(phase == 0 ? 9 : 1, phase == 0 ? 15 : 8));
      value[23:20] = 4'(random.range(phase == 0 ? 9 : 1, phase == 0 ? 15 : 8));
      configure(value);
      length = 64 * model.seg_blocks;
      known_field(0, 1, 0, 31, RESYNC_PATTERN);
      known_field(1, 1, 32, 31, random.word());
      for (int f = 2; f < 10; f++) begin
        start = 64 + (f - 2) * (length - 100) / 8;
        known_field(f, 1, start, 31, random.word());
      end
      update_templates();
      ring_wait();
      bench_note($sformatf("metric: CONFIG %08h", value));

      index = 0;
      for (int d = -WINDOW; d <= WINDOW; d++) begin
        for (int i = 0; i < (phase == 0 ? 3 : 1); i++) begin
          segment_plan_t plan = plan_normal(d, 0);
          plan.quiet = 1;
          plan.event_high = length - 3;
          plan.last_confidence = random.range(1, 7);
          penalty = d > 0 ? model.ins_penalty : model.del_penalty;
          errors = random.below(phase == 0 ? 40 : 100);
          if (i < 2) begin
            plan.last_bit = 1;
            while ((((d < 0 ? -d : d) * penalty + 7 * errors + plan.last_confidence) & 64) == 0)
              errors++;
          end
          plan.known_errors = errors;
          plans[index % TRACKS].push_back(plan);
          index++;
        end
      end

      for (int t = 0; t < TRACKS; t++) begin
        marks_sent[t] = 0;
        limit_to_plans(t);
        start_track(t, phase == 0 ? 40 : 72, random.below(16), 9 * t);
      end
      traffic_enable = 1;
      wait_tracks_done(100000);
      stop_traffic();
      wait_output(40000);
      check_counters();
      check_status();
    end
  endtask

endmodule

// Run: verilator --binary --timing -f tests/model/idr_model_check.f --top idr_model_check -Mdir build/model/check && build/model/check/Vidr_model_check
module idr_model_check;
  import idr_pkg::*;
  import idr_model_pkg::*;

  localparam int LENGTH = 960;
  localparam int DROPOUT_BEAT = (5 + 2 * LENGTH + 395) / 8;

  int checks;
  int failures;
  int flip_expected;
  bit [31:0] seed;

  // Bench helpers
  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic bit next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed[0];
  endfunction

  function automatic bit [3:0] soft_value(bit value, int confidence);
    return {value, confidence[2:0]};
  endfunction

  function automatic bit [7:0] grid_byte(bit grid[$], int index);
    bit [7:0] value;
    for (int i = 0; i < 8; i++)
      value[7 - i] = grid[8 * index + i];
    return value;
  endfunction

  function automatic bit [31:0] grid_word(bit grid[$], int start);
    bit [31:0] value;
    for (int i = 0; i < 32; i++)
      value[i] = grid[start + i];
    return value;
  endfunction

  function automatic void set_field(idr_model model, int field, int start, int length, bit [31:0] value);
    model.known_enable[field] = 1;
    model.known_start[field] = start;
    model.known_len[field] = length - 1;
    model.known_value[field] = value;
  endfunction

  // Sends segments of one track as beats. The stream starts with `offset` bits
  // that precede the first mark, and every segment is opened by a mark.
  function automatic void send_track(idr_model model, int track, int offset, bit [3:0] segments[$][$],
                                     int dropout_beat = -1);
    bit [3:0] stream[$];
    int mark_at[$];
    logic [31:0] values;
    bit mark;
    int mark_pos;

    for (int i = 0; i < offset; i++)
      stream.push_back(soft_value(1, 7));
    foreach (segments[s]) begin
      mark_at.push_back(stream.size());
      for (int i = 0; i < segments[s].size(); i++)
        stream.push_back(segments[s][i]);
    end
    mark_at.push_back(stream.size());
    while (stream.size() % 8 != 0 || stream.size() <= mark_at[$])
      stream.push_back(soft_value(0, 7));

    for (int b = 0; b < stream.size() / 8; b++) begin
      mark = 0;
      mark_pos = 0;
      foreach (mark_at[m]) begin
        if (mark_at[m] / 8 == b) begin
          mark = 1;
          mark_pos = mark_at[m] % 8;
        end
      end
      for (int i = 0; i < 8; i++)
        values[4 * i +: 4] = stream[8 * b + i];
      model.beat(track, values, mark, mark_pos, b == dropout_beat);
    end
  endfunction

  // Exhaustive search of short segments, written apart from the model's trellis
  function automatic int bench_cost(bit [3:0] received[$], int position, int bit_value);
    if (position < 0 || position >= received.size() || int'(received[position][3]) == bit_value)
      return 0;
    return int'(received[position][2:0]);
  endfunction

  function automatic int bench_known(idr_model model, int step);
    for (int f = 0; f < KNOWN_FIELDS; f++)
      if (model.known_enable[f] && step >= model.known_start[f] && step - model.known_start[f] <= model.known_len[f])
        return int'(model.known_value[f][step - model.known_start[f]]);
    return -1;
  endfunction

  function automatic int step_cost(idr_model model, bit [3:0] received[$], int step, int drift, int bit_value,
                                   int kind, int previous_bit);
    int sum;
    if (kind == BRANCH_NORMAL)
      return bench_cost(received, step + drift, bit_value);
    if (kind == BRANCH_DELETION)
      return model.del_penalty;
    sum = bench_cost(received, step + drift - 1, previous_bit) + bench_cost(received, step + drift, bit_value) +
          model.ins_penalty;
    return sum > 15 ? 15 : sum;
  endfunction

  // Smallest cost of the steps from `step` on, or -1 when no path reaches the end drift
  function automatic int search(idr_model model, bit [3:0] received[$], int length, int step, int drift,
                                int previous_bit);
    int best = -1;
    int next_drift;
    int rest;
    int known;

    if (step == length)
      return drift == received.size() - length ? 0 : -1;
    known = bench_known(model, step);
    for (int kind = 0; kind < 3; kind++) begin
      for (int x = 0; x < 2; x++) begin
        next_drift = drift + (kind == BRANCH_DELETION ? -1 : kind == BRANCH_INSERTION ? 1 : 0);
        if (next_drift < -DRIFT_MAX || next_drift > DRIFT_MAX || (known >= 0 && x != known))
          continue;
        rest = search(model, received, length, step + 1, next_drift, x);
        if (rest < 0)
          continue;
        rest += step_cost(model, received, step, next_drift, x, kind, previous_bit);
        if (best < 0 || rest < best)
          best = rest;
      end
    end
    return best;
  endfunction

  // Cost of a decoded path, or -1 when the path breaks a rule
  function automatic int path_cost(idr_model model, bit [3:0] received[$], bit bits[$], int drift[$],
                                   int branch[$]);
    int total = 0;
    int previous_drift = 0;
    int delta;
    int cost_zero;
    int cost_one;

    foreach (bits[k]) begin
      delta = branch[k] == BRANCH_DELETION ? -1 : branch[k] == BRANCH_INSERTION ? 1 : 0;
      if (drift[k] != previous_drift + delta || (bench_known(model, k) >= 0 && int'(bits[k]) != bench_known(model, k)))
        return -1;
      if (k > 0) begin
        total += step_cost(model, received, k, drift[k], int'(bits[k]), branch[k], int'(bits[k - 1]));
      end
      else begin
        cost_zero = step_cost(model, received, k, drift[k], int'(bits[k]), branch[k], 0);
        cost_one = step_cost(model, received, k, drift[k], int'(bits[k]), branch[k], 1);
        total += cost_zero < cost_one ? cost_zero : cost_one;
      end
      previous_drift = drift[k];
    end
    if (previous_drift != received.size() - bits.size())
      return -1;
    return total;
  endfunction

  // Fixtures
  bit transmitted[$];
  bit [3:0] clean[$];
  bit [3:0] slipped[$];
  int window_lengths[8] = '{1920, 300, 480, 1439, 1440, LENGTH - DRIFT_MAX - 1, LENGTH + DRIFT_MAX + 1, 20000};
  int window_counts[8] = '{2, 0, 1, 1, 2, 1, 1, 17};
  int edge_lengths[2] = '{LENGTH - DRIFT_MAX, LENGTH + DRIFT_MAX};
  bit start_bits[9] = '{1, 1, 0, 1, 0, 1, 0, 1, 0};

  initial begin
    idr_model model;
    bit found;
    bit bits[$];
    int drift[$];
    int branch[$];
    bit [3:0] received[$];
    bit [3:0] segments[$][$];
    bit expected_bits[$];
    bit match;
    int count;
    int first_erased;
    int last_erased;

    checks = 0;
    failures = 0;
    seed = 32'h1d2c_3b4a;
    if (!$value$plusargs("flip_expected=%d", flip_expected))
      flip_expected = -1;
    model = new();

    // Grid bits around the deletion at step 300 and the insertion at step 600 are
    // chosen so that no other placement costs the same. No received bit scores a
    // deleted bit, so the tie decodes it as 0, and grid bit 300 is 0 to match.
    for (int k = 0; k < LENGTH; k++)
      transmitted.push_back(next_random());
    transmitted[299] = 1;
    transmitted[300] = 0;
    transmitted[301] = 1;
    transmitted[598] = 0;
    transmitted[599] = 1;
    transmitted[600] = 0;
    foreach (transmitted[k])
      clean.push_back(soft_value(transmitted[k], 6));
    for (int k = 0; k < LENGTH; k++) begin
      if (k != 300)
        slipped.push_back(soft_value(transmitted[k], 7));
      if (k == 599)
        slipped.push_back(soft_value(transmitted[k], 7));
    end

    // Clean segment, failing on purpose with +flip_expected=K
    model.decode(clean, LENGTH, found, bits, drift, branch);
    expected_bits = transmitted;
    if (flip_expected >= 0)
      expected_bits[flip_expected] = !expected_bits[flip_expected];
    check(found, "clean: path found");
    check(bits == expected_bits, "clean: decoded bits equal the transmitted bits");
    match = 1;
    foreach (drift[k])
      if (drift[k] != 0 || branch[k] != BRANCH_NORMAL)
        match = 0;
    check(match && drift.size() == LENGTH, "clean: zero drift and normal branches");

    // One deletion and one insertion, anchored by known fields on both sides
    set_field(model, 2, 268, 32, grid_word(transmitted, 268));
    set_field(model, 3, 301, 32, grid_word(transmitted, 301));
    set_field(model, 4, 568, 32, grid_word(transmitted, 568));
    set_field(model, 5, 600, 32, grid_word(transmitted, 600));
    model.decode(slipped, LENGTH, found, bits, drift, branch);
    check(found, "slips: path found");
    check(bits == transmitted, "slips: decoded bits equal the transmitted bits");
    match = 1;
    for (int k = 0; k < LENGTH; k++) begin
      if (drift[k] != ((k >= 300 && k < 600) ? -1 : 0))
        match = 0;
      if (branch[k] != (k == 300 ? BRANCH_DELETION : k == 600 ? BRANCH_INSERTION : BRANCH_NORMAL))
        match = 0;
    end
    check(match, "slips: drift -1 on steps 300 to 599, deletion at 300, insertion at 600");
    for (int f = 2; f <= 5; f++)
      model.known_enable[f] = 0;

    // Ties: a deletion in a run of zeros goes to step 0, because the normal
    // branch (index 0) beats the deletion (index 2) at every later step
    received.delete();
    for (int k = 0; k < 7; k++)
      received.push_back(soft_value(0, 7));
    model.decode(received, 8, found, bits, drift, branch);
    match = found && bits.size() == 8;
    for (int k = 0; k < 8 && match; k++) begin
      if (bits[k] != 0 || drift[k] != -1)
        match = 0;
      if (branch[k] != (k == 0 ? BRANCH_DELETION : BRANCH_NORMAL))
        match = 0;
    end
    check(match, "tie: deletion at step 0 and zero bits for R = 7, L = 8");

    // Ties: zero confidence everywhere gives (e, 0) and zero bits
    received.delete();
    for (int k = 0; k < 16; k++)
      received.push_back(soft_value(k % 2 == 1, 0));
    model.decode(received, 16, found, bits, drift, branch);
    match = found && bits.size() == 16;
    foreach (bits[k])
      if (bits[k] != 0 || drift[k] != 0)
        match = 0;
    check(match, "tie: zero-confidence segment decodes to zero bits at zero drift");

    // Start states: an insertion at step 0 repeats the start bit 1 at no cost
    received.delete();
    foreach (start_bits[k])
      received.push_back(soft_value(start_bits[k], 7));
    model.decode(received, 8, found, bits, drift, branch);
    match = found && bits.size() == 8;
    for (int k = 0; k < 8 && match; k++) begin
      if (bits[k] != start_bits[k + 1] || drift[k] != 1)
        match = 0;
      if (branch[k] != (k == 0 ? BRANCH_INSERTION : BRANCH_NORMAL))
        match = 0;
    end
    check(match, "start: insertion at step 0 from start state (0, 1)");

    // Saturation: with INS_PENALTY 15 both end states of a one-step segment
    // cost 15, so (e, 0) wins although the received bit is a confident 1
    model.ins_penalty = 15;
    received.delete();
    received.push_back(soft_value(1, 7));
    received.push_back(soft_value(1, 7));
    model.decode(received, 1, found, bits, drift, branch);
    check(found && bits.size() == 1 && bits[0] == 0 && drift[0] == 1 && branch[0] == BRANCH_INSERTION,
          "saturation: insertion metric capped at 15");
    model.ins_penalty = 6;

    // Modulo metrics: 512 known zeros against confident ones wrap the metrics
    // seven times without changing the path
    for (int f = 0; f < KNOWN_FIELDS; f++)
      set_field(model, f, 32 * f, 32, 32'h0);
    received.delete();
    for (int k = 0; k < LENGTH; k++)
      received.push_back(soft_value(1, 7));
    model.decode(received, LENGTH, found, bits, drift, branch);
    match = found && bits.size() == LENGTH;
    for (int k = 0; k < LENGTH && match; k++)
      if (bits[k] != (k >= 512) || drift[k] != 0 || branch[k] != BRANCH_NORMAL)
        match = 0;
    check(match, "modulo: path kept through wrapped metrics");
    for (int f = 0; f < KNOWN_FIELDS; f++)
      model.known_enable[f] = 0;

    // Known bits: a weak wrong bit at step 500 wins alone and loses to a field
    received = clean;
    received[500] = soft_value(!transmitted[500], 1);
    model.decode(received, LENGTH, found, bits, drift, branch);
    check(found && bits[500] != transmitted[500], "known: weak wrong bit decided without a field");
    set_field(model, 1, 493, 8, grid_word(transmitted, 493));
    set_field(model, 3, 500, 1, {31'b0, !transmitted[500]});
    model.decode(received, LENGTH, found, bits, drift, branch);
    check(found && bits == transmitted, "known: lowest enabled field 1 sets bit 500, its last");
    model.known_enable[1] = 0;
    model.decode(received, LENGTH, found, bits, drift, branch);
    check(found && bits[500] != transmitted[500] && bits[499] == transmitted[499],
          "known: with field 1 disabled, field 3 sets bit 500");
    model.known_enable[3] = 0;

    // Random short segments: the decoded path costs the exhaustive minimum
    match = 1;
    for (int trial = 0; trial < 60; trial++) begin
      int length;
      int minimum;
      int start_one;

      length = 4 + trial % 3;
      model.ins_penalty = 0;
      model.del_penalty = 0;
      for (int i = 0; i < 4; i++) begin
        model.ins_penalty = 2 * model.ins_penalty + next_random();
        model.del_penalty = 2 * model.del_penalty + next_random();
      end
      if (trial % 4 == 0) begin
        model.ins_penalty = 0;
        model.del_penalty = 15;
      end
      if (trial % 4 == 1) begin
        model.ins_penalty = 15;
        model.del_penalty = 0;
      end
      for (int f = 0; f < 2; f++) begin
        model.known_enable[f] = next_random();
        model.known_start[f] = int'({next_random(), next_random()});
        model.known_len[f] = int'({next_random(), next_random()});
        model.known_value[f] = {28'h0, next_random(), next_random(), next_random(), next_random()};
      end
      received.delete();
      for (int k = 0; k < length - 2 + trial % 5; k++)
        received.push_back({next_random(), next_random(), next_random(), next_random()});

      model.decode(received, length, found, bits, drift, branch);
      minimum = search(model, received, length, 0, 0, 0);
      start_one = search(model, received, length, 0, 0, 1);
      if (minimum < 0 || (start_one >= 0 && start_one < minimum))
        minimum = start_one;
      if (found != (minimum >= 0) || (found && path_cost(model, received, bits, drift, branch) != minimum)) begin
        match = 0;
        $display("trial %0d: found %0d, path cost %0d, minimum %0d", trial, found,
                 found ? path_cost(model, received, bits, drift, branch) : -1, minimum);
      end
    end
    check(match, "random: decoded paths cost the exhaustive minimum");

    // Random full segments at the window edges with every field enabled: the
    // paths keep the drift, end and known-bit rules, with no modulo disagreement
    match = 1;
    for (int trial = 0; trial < 4; trial++) begin
      for (int f = 0; f < KNOWN_FIELDS; f++) begin
        model.known_enable[f] = 1;
        model.known_start[f] = 60 * f + trial;
        model.known_len[f] = 31;
        model.known_value[f] = seed;
        void'(next_random());
      end
      model.ins_penalty = trial % 2 == 0 ? 15 : 1;
      model.del_penalty = trial % 2 == 0 ? 15 : 1;
      received.delete();
      for (int k = 0; k < LENGTH + (trial < 2 ? DRIFT_MAX : -DRIFT_MAX); k++)
        received.push_back({next_random(), next_random(), next_random(), next_random()});
      model.decode(received, LENGTH, found, bits, drift, branch);
      if (!found || path_cost(model, received, bits, drift, branch) < 0)
        match = 0;
    end
    check(match, "random: full-length paths keep the drift, end and known-bit rules");
    for (int f = 0; f < KNOWN_FIELDS; f++)
      model.known_enable[f] = 0;
    model.ins_penalty = 6;
    model.del_penalty = 6;
    model.known_enable[0] = 0;
    model.known_enable[1] = 0;

    // Out of window: n = round(R / L), halves up
    segments.delete();
    count = 0;
    foreach (window_lengths[s]) begin
      received.delete();
      for (int k = 0; k < window_lengths[s]; k++)
        received.push_back(soft_value(k % 2 == 1, 5));
      segments.push_back(received);
      count += window_counts[s];
    end
    model.reset();
    send_track(model, 4, 3, segments);
    check(model.expected.size() == count, $sformatf("window: %0d erased segments, expected %0d",
                                                    model.expected.size(), count));
    match = 1;
    foreach (model.expected[i]) begin
      if (!model.expected[i].erased || model.expected[i].tag != i || model.expected[i].track != 4)
        match = 0;
      if (model.expected[i].data.size() != 112 || model.expected[i].erase.size() != 112)
        match = 0;
      foreach (model.expected[i].data[j])
        if (model.expected[i].data[j] != 0 || !model.expected[i].erase[j])
          match = 0;
    end
    check(match, "window: erased segments carry zero bytes, erasures and tags 0 up");
    check(model.erased[4] == count && model.slips[4] == 0, "window: ERASED[4] counts them");
    check(model.status_out_of_window && model.status_length_saturated && !model.status_no_path,
          "window: OUT_OF_WINDOW and LENGTH_SATURATED set");

    // Window edges L - W and L + W are decoded
    model.reset();
    segments.delete();
    foreach (edge_lengths[s]) begin
      received.delete();
      for (int k = 0; k < edge_lengths[s]; k++)
        received.push_back(soft_value(k % 3 == 0, 5));
      segments.push_back(received);
    end
    send_track(model, 5, 0, segments);
    check(model.expected.size() == 2 && !model.expected[0].erased && !model.expected[1].erased &&
          model.expected[0].slips >= DRIFT_MAX && model.expected[1].slips >= DRIFT_MAX &&
          !model.status_out_of_window, "window: R = L - W and R = L + W decoded");

    // EDGE is A1's: both paths reach the window edge, and A0 leaves the bit clear
    check(model.expected.size() == 2 && model.expected[0].window_edge && model.expected[1].window_edge &&
          !model.status_edge, "edge: A0 keeps EDGE clear at drifts -W and +W");
    model.revision = REVISION_A1;
    model.reset();
    check(model.revision == REVISION_A1, "edge: a reset keeps the revision");
    send_track(model, 5, 0, segments);
    check(model.status_edge, "edge: A1 sets EDGE at drifts -W and +W");
    model.write_register(ADDRESS_STATUS, 32'hffff_feff);
    check(model.status_edge, "edge: a write of 0 to bit 8 keeps EDGE");
    model.write_register(ADDRESS_STATUS, 32'h0000_0100);
    check(!model.status_edge, "edge: a write of 1 to bit 8 clears EDGE");

    // Drift -1 only, then one past the edge, which is sent as erasures
    segments.delete();
    segments.push_back(slipped);
    received.delete();
    for (int k = 0; k < LENGTH + DRIFT_MAX + 1; k++)
      received.push_back(soft_value(k % 3 == 0, 5));
    segments.push_back(received);
    send_track(model, 5, 0, segments);
    check(model.expected.size() == 4 && !model.expected[2].window_edge && model.expected[3].erased &&
          !model.status_edge, "edge: neither a drift of -1 nor an erased segment sets EDGE");
    model.status_edge = 1;
    model.reset();
    check(!model.status_edge, "edge: a core reset clears EDGE");
    model.revision = REVISION_A0;

    // Whole segments through the port, in A0 and in A1
    for (int revision = REVISION_A0; revision <= REVISION_A1; revision++) begin
      string name;

      name = revision == REVISION_A1 ? "A1" : "A0";
      model.revision = revision;
      model.reset();
      set_field(model, 0, 0, 32, grid_word(transmitted, 0));
      set_field(model, 1, 32, 32, grid_word(transmitted, 32));
      set_field(model, 2, 268, 32, grid_word(transmitted, 268));
      set_field(model, 3, 301, 32, grid_word(transmitted, 301));
      set_field(model, 4, 568, 32, grid_word(transmitted, 568));
      set_field(model, 5, 600, 32, grid_word(transmitted, 600));

      // Byte 20 has four weak bits, byte 30 three, and byte 40 one bit of
      // confidence 0 that the clamp raises to 1
      segments.delete();
      received = clean;
      for (int k = 160; k < 164; k++)
        received[k][2:0] = 2;
      for (int k = 240; k < 243; k++)
        received[k][2:0] = 2;
      received[320][2:0] = 0;
      segments.push_back(received);
      segments.push_back(slipped);
      segments.push_back(clean);
      send_track(model, 2, 5, segments, DROPOUT_BEAT);

      check(model.expected.size() == 3, {"port, ", name, ": three segments of track 2"});
      if (model.expected.size() == 3) begin
        match = 1;
        for (int j = 8; j < 120; j++) begin
          if (model.expected[0].data[j - 8] != grid_byte(transmitted, j))
            match = 0;
          if (model.expected[0].erase[j - 8] != (j == 20))
            match = 0;
        end
        check(match && model.expected[0].tag == 0 && model.expected[0].slips == 0,
              {"port, ", name, ": clean segment, erasure only at byte 20"});

        match = 1;
        for (int j = 8; j < 120; j++) begin
          if (model.expected[1].data[j - 8] != grid_byte(transmitted, j))
            match = 0;
          if (model.expected[1].erase[j - 8] != (j inside {36, 37, 38, 74, 75, 76}))
            match = 0;
        end
        check(match && model.expected[1].tag == 1 && model.expected[1].slips == 2,
              {"port, ", name, ": slipped segment, erasures at bytes 36 to 38 and 74 to 76"});

        // Segment bits 395 to 402 arrive in the dropout beat, which only A1 erases
        first_erased = (8 * DROPOUT_BEAT - 5 - 2 * LENGTH) / 8;
        last_erased = (8 * DROPOUT_BEAT + 7 - 5 - 2 * LENGTH) / 8;
        match = 1;
        for (int j = 8; j < 120; j++) begin
          if (model.expected[2].erase[j - 8] != (revision == REVISION_A1 && j >= first_erased && j <= last_erased))
            match = 0;
          if (!model.expected[2].erase[j - 8] && model.expected[2].data[j - 8] != grid_byte(transmitted, j))
            match = 0;
        end
        check(match && first_erased == 49 && last_erased == 50 && model.expected[2].tag == 2,
              {"port, ", name, revision == REVISION_A1 ? ": dropout beat erases bytes 49 and 50" : ": dropout beat changes nothing"});
        check(model.slips[2] == 2 && model.erased[2] == 0, {"port, ", name, ": SLIPS[2] = 2, ERASED[2] = 0"});
      end
    end
    model.revision = REVISION_A0;

    // Register writes: SEG_BLOCKS 4, SYNC_BLOCKS 2, WEAK_CONF 3, WEAK_COUNT 4,
    // INS_PENALTY 5, DEL_PENALTY 10, with every reserved bit set
    model.reset();
    model.write_register(ADDRESS_CONFIG, 32'hffa5_4be4);
    check(model.seg_blocks == 4 && model.sync_blocks == 2 && model.weak_conf == 3 && model.weak_count == 4 &&
          model.ins_penalty == 5 && model.del_penalty == 10, "registers: CONFIG fields");
    model.write_register(ADDRESS_KNOWN + 6, 32'h0000_8000 | 32'(5 << 10) | 32'd100);
    model.write_register(ADDRESS_KNOWN + 7, 32'hdead_beef);
    check(model.known_enable[3] && model.known_start[3] == 100 && model.known_len[3] == 5 &&
          model.known_value[3] == 32'hdead_beef, "registers: KNOWN_POS[3] and KNOWN_VAL[3]");
    model.known_enable[3] = 0;
    segments.delete();
    received.delete();
    for (int k = 0; k < 256; k++)
      received.push_back(clean[k]);
    segments.push_back(received);
    send_track(model, 7, 2, segments);
    match = model.expected.size() == 1 && model.expected[0].data.size() == 16;
    for (int j = 16; j < 32 && match; j++)
      if (model.expected[0].data[j - 16] != grid_byte(transmitted, j) || model.expected[0].erase[j - 16])
        match = 0;
    check(match, "registers: L = 256 segment sends bytes 16 to 31");
    model.status_out_of_window = 1;
    model.write_register(ADDRESS_STATUS, 32'h0000_0001);
    model.write_register(ADDRESS_SLIPS + 2, 0);
    check(!model.status_out_of_window, "registers: STATUS write of 1 clears");

    // Reset: bits before the first mark are discarded, tags restart, enables clear
    model.reset();
    check(model.known_enable[0] == 0 && model.known_value[0] == grid_word(transmitted, 0),
          "reset: known enables cleared, values kept");
    for (int b = 0; b < 4; b++)
      model.beat(2, 32'hffff_ffff, 0, 0);
    segments.delete();
    segments.push_back(clean);
    send_track(model, 2, 0, segments);
    check(model.expected.size() == 1 && model.expected[0].tag == 0 && !model.expected[0].erased,
          "reset: one decoded segment with tag 0");

    // Order of closing marks over tracks
    model.reset();
    segments.delete();
    segments.push_back(clean);
    send_track(model, 6, 0, segments);
    send_track(model, 1, 0, segments);
    check(model.expected.size() == 2 && model.expected[0].track == 6 && model.expected[1].track == 1,
          "order: segments listed in closing order");

    if (failures == 0)
      $display("PASS %0d checks", checks);
    else
      $fatal(1, "%0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule

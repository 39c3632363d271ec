// Testbench read channel, random source and error reporting
package idr_bench_pkg;

  localparam int GRID_LIMIT = 1024;
  localparam int WINDOW = idr_pkg::DRIFT_MAX;

  // Error reporting

  int error_count = 0;
  bit keep_going = 0;
  string first_error = "";

  // Every mismatch is printed. The first one ends the run unless +keep_going is
  // given, because the simulator stops at the first $error anyway.
  function automatic void bench_error(string message);
    error_count++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (first_error == "")
      first_error = message;
    if (!keep_going) begin
      $display("BENCH FAIL %s", message);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void bench_note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Random source

  // A 64-bit xorshift generator, so that a seed gives the same stimulus in
  // every simulator whatever it does with $urandom.
  class idr_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[47:16];
    endfunction
  endclass

  // Segment plans

  typedef struct {
    int end_drift;        // R - L of a trellis segment
    int raw_length;       // > 0: that many bits with no grid behind them
    bit missing_mark;     // the mark at its first bit is not sent
    int pairs;            // insertion and deletion pairs on top of the end drift, -1 random
    int last_bit;         // last data bit, -1 random
    int first_bit;        // grid bit 0 where no known field covers it, -1 random
    bit quiet;            // every bit confident and right
    int clamp_byte;       // >= 0: data byte of seven confident bits and one right bit of confidence 0
    int zero_run;         // >= 0: eight raw zero-confidence bits from this grid step on
    int event_low;        // events only at steps event_low to event_high
    int event_high;
    int low_start;        // low-confidence stretch, steps low_start to low_end
    int low_end;
    int known_errors;     // confident wrong bits at steps that the known-bit table covers
    int last_confidence;  // >= 0: confidence of the last step's own bit
  } segment_plan_t;

  function automatic segment_plan_t plan_normal(int end_drift = 0, int pairs = -1);
    segment_plan_t plan;
    plan.end_drift = end_drift;
    plan.raw_length = 0;
    plan.missing_mark = 0;
    plan.pairs = pairs;
    plan.last_bit = -1;
    plan.first_bit = -1;
    plan.quiet = 0;
    plan.clamp_byte = -1;
    plan.zero_run = -1;
    plan.event_low = 1;
    plan.event_high = -1;
    plan.low_start = -1;
    plan.low_end = -1;
    plan.known_errors = 0;
    plan.last_confidence = -1;
    return plan;
  endfunction

  function automatic segment_plan_t plan_raw(int length);
    segment_plan_t plan = plan_normal(0, 0);
    plan.raw_length = length;
    return plan;
  endfunction

  // What the channel made of one segment
  typedef struct {
    int length;
    int end_drift;
    bit mark;
    int zero_alignment;
    int clamp_byte;
    bit check_bytes;      // the decoded bytes must equal the grid bytes
    bit transmitted[$];
    bit [3:0] received[$];
    int own[$];           // received index of each step's own bit, -1 for a deletion
    int drift[$];         // drift after each step
  } segment_record_t;

  // One track of the read channel

  class idr_channel;
    int track;
    idr_random random;

    // Grid, taken from the configuration and the known-bit table
    int length = 960;
    int template_bit[GRID_LIMIT];

    // Soft values: confidence weights and the chance of a wrong hard decision
    int confidence_weight[8] = '{1, 3, 4, 6, 8, 10, 13, 55};
    int error_permille[8] = '{400, 300, 150, 60, 15, 3, 1, 0};
    int pair_limit = 2;

    // Pending received bits; a mark entry holds its record index + 1
    bit [3:0] stream[$];
    int stream_mark[$];
    longint emitted = 0;
    segment_record_t records[$];

    function new(int track_number, longint unsigned seed);
      track = track_number;
      random = new(seed * 16 + longint'(track_number) + 1);
      for (int k = 0; k < GRID_LIMIT; k++)
        template_bit[k] = -1;
    endfunction

    function bit [3:0] soft_value(bit value, int confidence);
      bit hard = value;
      if (random.chance(error_permille[confidence]))
        hard = !value;
      return {hard, 3'(confidence)};
    endfunction

    function int pick_confidence();
      int total = 0;
      int draw;
      foreach (confidence_weight[c])
        total += confidence_weight[c];
      draw = random.below(total);
      foreach (confidence_weight[c]) begin
        if (draw < confidence_weight[c])
          return c;
        draw -= confidence_weight[c];
      end
      return 7;
    endfunction

    function bit [3:0] noisy(bit value, bit quiet);
      if (quiet)
        return {value, 3'd7};
      return soft_value(value, pick_confidence());
    endfunction

    // Insertion and deletion steps whose drift walk ends at the plan's end drift
    // and, for an in-window end drift, stays within the window.
    function void place_events(segment_plan_t plan, ref int kind[]);
      int insertions;
      int deletions;
      int pairs;
      int low;
      int high;
      int steps[$];
      int step;
      int walk;
      bit fits;
      bit bounded;

      pairs = plan.pairs >= 0 ? plan.pairs : random.below(pair_limit + 1);
      insertions = (plan.end_drift > 0 ? plan.end_drift : 0) + pairs;
      deletions = (plan.end_drift < 0 ? -plan.end_drift : 0) + pairs;
      low = plan.event_low > 1 ? plan.event_low : 1;
      high = plan.event_high >= 0 ? plan.event_high : length - 1;
      bounded = plan.end_drift >= -WINDOW && plan.end_drift <= WINDOW;

      for (int attempt = 0; attempt < 200; attempt++) begin
        foreach (kind[k])
          kind[k] = 0;
        steps.delete();
        while (steps.size() < insertions + deletions) begin
          step = random.range(low, high);
          if (kind[step] == 0 && !(plan.clamp_byte >= 0 && step >= 8 * plan.clamp_byte - 32
                                   && step < 8 * plan.clamp_byte + 40)) begin
            kind[step] = steps.size() < insertions ? 2 : 1;
            steps.push_back(step);
          end
        end

        fits = 1;
        walk = 0;
        for (int k = 0; k < length; k++) begin
          if (kind[k] == 1)
            walk--;
          if (kind[k] == 2)
            walk++;
          if (walk < -WINDOW || walk > WINDOW)
            fits = 0;
        end
        if (fits || !bounded)
          return;
      end
      bench_error($sformatf("channel: no event placement for end drift %0d", plan.end_drift));
    endfunction

    // Grid bits, drift events and soft values of one segment
    function segment_record_t make_segment(segment_plan_t plan);
      segment_record_t record;
      int kind[];
      int clamp_step;
      bit value;

      record.length = length;
      record.mark = !plan.missing_mark;
      record.clamp_byte = plan.clamp_byte;
      record.check_bytes = 0;
      record.zero_alignment = -1;

      if (plan.raw_length > 0) begin
        for (int i = 0; i < plan.raw_length; i++)
          record.received.push_back(noisy(random.below(2), plan.quiet));
        record.end_drift = plan.raw_length - length;
        return record;
      end

      // Grid bits
      for (int k = 0; k < length; k++) begin
        if (template_bit[k] >= 0)
          value = template_bit[k][0];
        else if (k == 0 && plan.first_bit >= 0)
          value = plan.first_bit[0];
        else if (k == length - 1 && plan.last_bit >= 0)
          value = plan.last_bit[0];
        else
          value = random.below(2);
        record.transmitted.push_back(value);
      end

      // Channel events and received bits
      kind = new[length];
      place_events(plan, kind);
      clamp_step = plan.clamp_byte >= 0 ? 8 * plan.clamp_byte + random.below(8) : -1;
      for (int k = 0; k < length; k++) begin
        bit quiet_step = plan.quiet || (plan.clamp_byte >= 0 && k / 8 == plan.clamp_byte);
        if (kind[k] == 1) begin
          record.own.push_back(-1);
        end
        else begin
          if (kind[k] == 2)
            record.received.push_back(noisy(record.transmitted[k - 1], quiet_step));
          record.own.push_back(record.received.size());
          if (k == clamp_step)
            record.received.push_back({record.transmitted[k], 3'd0});
          else if (k >= plan.low_start && k <= plan.low_end)
            record.received.push_back(soft_value(record.transmitted[k], random.range(1, 2)));
          else
            record.received.push_back(noisy(record.transmitted[k], quiet_step));
        end
        record.drift.push_back(record.received.size() - k - 1);
      end

      // Eight raw zero-confidence bits, whatever the byte alignment
      if (plan.zero_run >= 0) begin
        int first = record.own[plan.zero_run];
        if (first < 0)
          first = record.own[plan.zero_run + 1];
        record.zero_alignment = plan.zero_run % 8;
        for (int i = 0; i < 8 && first + i < record.received.size(); i++)
          record.received[first + i][2:0] = 3'd0;
      end

      // Wrong bits that the table makes the trellis pay for, at distinct steps
      for (int i = 0, tries = 0; i < plan.known_errors && tries < 100 * length; tries++) begin
        int step = random.below(length);
        if (template_bit[step] >= 0 && record.own[step] >= 0
            && record.received[record.own[step]][3] == template_bit[step][0]) begin
          record.received[record.own[step]][3] = !template_bit[step][0];
          i++;
        end
      end
      if (plan.last_confidence >= 0 && record.own[length - 1] >= 0)
        record.received[record.own[length - 1]][2:0] = 3'(plan.last_confidence);

      record.end_drift = record.received.size() - length;
      return record;
    endfunction

    // Queue a segment's bits behind the pending ones
    function void commit(segment_record_t record);
      records.push_back(record);
      foreach (record.received[i]) begin
        stream.push_back(record.received[i]);
        stream_mark.push_back(i == 0 && record.mark ? records.size() : 0);
      end
      emitted += record.received.size();
    endfunction

    function void add_segment(segment_plan_t plan);
      commit(make_segment(plan));
    endfunction

    // Bits ahead of the first mark, which the block discards
    function void add_preamble(int bits);
      for (int i = 0; i < bits; i++) begin
        stream.push_back(noisy(random.below(2), 0));
        stream_mark.push_back(0);
      end
      emitted += bits;
    endfunction

    // Pending bits are dropped when the bench restarts a track after a core reset
    function void flush();
      stream.delete();
      stream_mark.delete();
      emitted = 0;
    endfunction

    // The next beat: eight soft values and the mark in them, if any
    function void take_beat(output bit [31:0] values, output bit has_mark, output int mark_pos,
                            output int record_index);
      has_mark = 0;
      mark_pos = 0;
      record_index = -1;
      for (int i = 0; i < 8; i++) begin
        values[4 * i +: 4] = stream.pop_front();
        if (stream_mark[0] != 0) begin
          if (has_mark)
            bench_error($sformatf("channel: two marks in one beat of track %0d", track));
          has_mark = 1;
          mark_pos = i;
          record_index = stream_mark[0] - 1;
        end
        void'(stream_mark.pop_front());
      end
    endfunction

    function bit next_beat_has_mark();
      for (int i = 0; i < 8 && i < stream_mark.size(); i++)
        if (stream_mark[i] != 0)
          return 1;
      return 0;
    endfunction
  endclass

endpackage

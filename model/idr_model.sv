// Turmeric-IDR reference model
//
// The model takes beats as the port register takes them, cuts each track's stream
// at its marks, decodes in-window segments with the trellis, and lists the segments
// that C1 receives in the order of their closing marks, with bytes, erasure flags
// and tags. It also keeps SLIPS, ERASED and three status bits, and EDGE in A1. It has
// no notion of time, so beats dropped by an overrun, segments lost to a full queue and
// the moment a counter or status bit changes are left to the testbench.
package idr_model_pkg;
  import idr_pkg::*;

  localparam int KNOWN_FIELDS = 16;
  localparam int CANDIDATES = 6;
  localparam int LENGTH_LIMIT = (1 << LENGTH_BITS) - 1;
  localparam int COUNT_LIMIT = 65535;
  localparam int METRIC_MODULUS = 1 << METRIC_BITS;
  localparam int BRANCH_LIMIT = 15;

  localparam int BRANCH_NORMAL = 0;
  localparam int BRANCH_DELETION = 1;
  localparam int BRANCH_INSERTION = 2;

  // Revisions
  localparam int REVISION_A0 = 0;
  localparam int REVISION_A1 = 1;

  // Register addresses
  localparam int ADDRESS_CONFIG = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_SLIPS = 'h08;
  localparam int ADDRESS_ERASED = 'h10;
  localparam int ADDRESS_KNOWN = 'h40;

  typedef struct {
    int track;
    int tag;
    bit erased;
    byte unsigned data[$];
    bit erase[$];
    int slips;
    bit window_edge;
  } idr_segment_t;

  class idr_model;

    // A1 adds the dropout gate (change A) and EDGE (change B). A reset keeps the revision.
    int revision = REVISION_A0;

    // CONFIG fields and the known-bit table, as register field values, so
    // known_len is one less than the field length
    int seg_blocks = 15, sync_blocks = 1, weak_conf = 2, weak_count = 3, ins_penalty = 6, del_penalty = 6;
    bit known_enable[KNOWN_FIELDS];
    int known_start[KNOWN_FIELDS];
    int known_len[KNOWN_FIELDS];
    bit [31:0] known_value[KNOWN_FIELDS];

    // Results
    idr_segment_t expected[$];
    int slips[TRACKS];
    int erased[TRACKS];
    bit status_out_of_window, status_no_path, status_length_saturated, status_edge;

    // Open segment of each track
    bit open[TRACKS];
    bit [3:0] open_bits[TRACKS][$];
    int open_length[TRACKS];
    int tag[TRACKS];

    // Segment under decode
    bit [3:0] segment_bits[$];

    function new();
      reset();
    endfunction

    // Segments already closed are dropped too, as the core reset empties the queue,
    // the jobs and the byte buffer.
    function void reset();
      seg_blocks = 15;
      sync_blocks = 1;
      weak_conf = 2;
      weak_count = 3;
      ins_penalty = 6;
      del_penalty = 6;
      for (int f = 0; f < KNOWN_FIELDS; f++) begin
        known_enable[f] = 0;
        known_start[f] = 0;
        known_len[f] = 0;
      end

      expected.delete();
      status_out_of_window = 0;
      status_no_path = 0;
      status_length_saturated = 0;
      status_edge = 0;
      for (int t = 0; t < TRACKS; t++) begin
        slips[t] = 0;
        erased[t] = 0;
        open[t] = 0;
        open_bits[t].delete();
        open_length[t] = 0;
        tag[t] = 0;
      end
    endfunction

    // Register writes that change what the model computes
    function void write_register(int address, bit [31:0] value);
      int field;

      if (address == ADDRESS_CONFIG) begin
        seg_blocks = int'(value[3:0]);
        sync_blocks = int'(value[5:4]);
        weak_conf = int'(value[10:8]);
        weak_count = int'(value[15:12]);
        ins_penalty = int'(value[19:16]);
        del_penalty = int'(value[23:20]);
      end
      else if (address == ADDRESS_STATUS) begin
        if (value[0]) status_out_of_window = 0;
        if (value[3]) status_no_path = 0;
        if (value[5]) status_length_saturated = 0;
        if (value[8]) status_edge = 0;
      end
      else if (address >= ADDRESS_SLIPS && address < ADDRESS_SLIPS + TRACKS) begin
        slips[address - ADDRESS_SLIPS] = 0;
      end
      else if (address >= ADDRESS_ERASED && address < ADDRESS_ERASED + TRACKS) begin
        erased[address - ADDRESS_ERASED] = 0;
      end
      else if (address >= ADDRESS_KNOWN && address < ADDRESS_KNOWN + 2 * KNOWN_FIELDS) begin
        field = (address - ADDRESS_KNOWN) / 2;
        if (address % 2 == 0) begin
          known_start[field] = int'(value[9:0]);
          known_len[field] = int'(value[14:10]);
          known_enable[field] = value[15];
        end
        else begin
          known_value[field] = value;
        end
      end
    endfunction

    // One beat at the port. A0 ignores the dropout input.
    function void beat(int track, logic [31:0] soft_values, bit mark, int mark_pos, bit dropout = 0);
      bit [3:0] value;

      for (int i = 0; i < 8; i++) begin
        value = soft_values[4 * i +: 4];

        // Confidence clamp, then the dropout gate behind it
        if (value[2:0] == 0)
          value[2:0] = 1;
        if (dropout && revision >= REVISION_A1)
          value[2:0] = 0;

        if (mark && i == mark_pos) begin
          if (open[track])
            close_segment(track);
          open[track] = 1;
          open_bits[track].delete();
          open_length[track] = 0;
        end

        if (open[track] && open_length[track] < LENGTH_LIMIT) begin
          open_bits[track].push_back(value);
          open_length[track]++;
        end
      end
    endfunction

    function void close_segment(int track);
      int length = 64 * seg_blocks;
      int received = open_length[track];
      int count;
      bit found;
      bit bits[$];
      int drift[$];
      int branch[$];

      if (received == LENGTH_LIMIT)
        status_length_saturated = 1;

      // Out of window: round(R / L) erased segments, halves up
      if (received < length - DRIFT_MAX || received > length + DRIFT_MAX) begin
        status_out_of_window = 1;
        count = (received + length / 2) / length;
        for (int n = 0; n < count; n++)
          send_erased(track);
        return;
      end

      decode(open_bits[track], length, found, bits, drift, branch);
      if (!found) begin
        status_no_path = 1;
        send_erased(track);
        return;
      end
      send_decoded(track, open_bits[track], bits, drift, branch);
    endfunction

    function void send_erased(int track);
      idr_segment_t segment;

      segment.track = track;
      segment.tag = tag[track];
      segment.erased = 1;
      segment.slips = 0;
      segment.window_edge = 0;
      for (int i = 0; i < 8 * (seg_blocks - sync_blocks); i++) begin
        segment.data.push_back(0);
        segment.erase.push_back(1);
      end
      expected.push_back(segment);

      tag[track] = (tag[track] + 1) % 256;
      if (erased[track] < COUNT_LIMIT)
        erased[track]++;
    endfunction

    // Bytes, flags and erasures from the traced path
    function void send_decoded(int track, bit [3:0] received[$], bit bits[$], int drift[$], int branch[$]);
      idr_segment_t segment;
      int length = bits.size();
      int bytes = length / 8;
      byte unsigned data[];
      bit change[];
      int weak_bits[];
      bit zero[];
      int byte_index;
      bit [3:0] own;
      bit erase;

      data = new[bytes];
      change = new[bytes];
      weak_bits = new[bytes];
      zero = new[bytes];
      segment.track = track;
      segment.tag = tag[track];
      segment.erased = 0;
      segment.slips = 0;
      segment.window_edge = 0;

      // Per-byte flags
      for (int k = 0; k < length; k++) begin
        byte_index = k / 8;
        data[byte_index][7 - k % 8] = bits[k];
        if (branch[k] != BRANCH_NORMAL) begin
          change[byte_index] = 1;
          segment.slips++;
        end
        if (drift[k] == -DRIFT_MAX || drift[k] == DRIFT_MAX)
          segment.window_edge = 1;
        if (branch[k] != BRANCH_DELETION) begin
          own = received[k + drift[k]];
          if (int'(own[2:0]) <= weak_conf)
            weak_bits[byte_index]++;
          if (own[2:0] == 0)
            zero[byte_index] = 1;
        end
      end

      // Bytes after the resync field and header
      for (int j = 8 * sync_blocks; j < bytes; j++) begin
        erase = change[j];
        if (j > 0 && change[j - 1])
          erase = 1;
        if (j < bytes - 1 && change[j + 1])
          erase = 1;
        if (weak_bits[j] > weak_count || zero[j])
          erase = 1;
        segment.data.push_back(data[j]);
        segment.erase.push_back(erase);
      end
      expected.push_back(segment);

      tag[track] = (tag[track] + 1) % 256;
      if (segment.window_edge && revision >= REVISION_A1)
        status_edge = 1;
      slips[track] += segment.slips;
      if (slips[track] > COUNT_LIMIT)
        slips[track] = COUNT_LIMIT;
    endfunction

    // Trellis helpers
    function int state(int drift, int bit_value);
      return 2 * (drift + DRIFT_MAX) + bit_value;
    endfunction

    function bit [3:0] soft_at(int position);
      if (position < 0 || position >= segment_bits.size())
        return 4'b0000;
      return segment_bits[position];
    endfunction

    function int cost(bit [3:0] value, int bit_value);
      if (int'(value[3]) == bit_value)
        return 0;
      return int'(value[2:0]);
    endfunction

    function bit better(int a, int b);
      return ((a - b) % METRIC_MODULUS + METRIC_MODULUS) % METRIC_MODULUS >= METRIC_MODULUS / 2;
    endfunction

    // Lowest-numbered enabled field that contains the step
    function bit known_bit(int step, output bit value);
      value = 0;
      for (int f = 0; f < KNOWN_FIELDS; f++) begin
        if (known_enable[f] && step >= known_start[f] && step <= known_start[f] + known_len[f]) begin
          value = known_value[f][step - known_start[f]];
          return 1;
        end
      end
      return 0;
    endfunction

    function int branch_metric(int step, int drift, int bit_value, int kind, int source_bit);
      int sum;

      if (kind == BRANCH_NORMAL)
        return cost(soft_at(step + drift), bit_value);
      if (kind == BRANCH_DELETION)
        return del_penalty;
      sum = cost(soft_at(step + drift - 1), source_bit) + cost(soft_at(step + drift), bit_value) + ins_penalty;
      return sum > BRANCH_LIMIT ? BRANCH_LIMIT : sum;
    endfunction

    // Forward pass and traceback of one segment. Exact integer metrics run beside
    // the modulo ones, and any step where the two would pick different candidates
    // is reported, because the modulo compare relies on a bounded spread.
    function void decode(input bit [3:0] received[$], input int length, output bit found,
                         output bit bits[$], output int drift[$], output int branch[$]);
      int metric[STATES];
      int exact[STATES];
      bit valid[STATES];
      int next_metric[STATES];
      int next_exact[STATES];
      bit next_valid[STATES];
      int decision[];
      int end_drift = received.size() - length;
      bit known;
      bit known_value_bit;
      int kind;
      int source_bit;
      int source_drift;
      int source;
      int branch_value;
      int sum;
      int exact_sum;
      int best;
      int best_sum;
      int exact_best;
      int exact_best_sum;
      int current_drift;
      int current_bit;
      int index;

      found = 0;
      bits.delete();
      drift.delete();
      branch.delete();
      segment_bits = received;
      decision = new[length * STATES];

      // Start states
      for (int s = 0; s < STATES; s++) begin
        metric[s] = 0;
        exact[s] = 0;
        valid[s] = 0;
      end
      valid[state(0, 0)] = 1;
      valid[state(0, 1)] = 1;

      // Add, compare and select
      for (int k = 0; k < length; k++) begin
        known = known_bit(k, known_value_bit);

        for (int d = -DRIFT_MAX; d <= DRIFT_MAX; d++) begin
          for (int x = 0; x < 2; x++) begin
            best = -1;
            best_sum = 0;
            exact_best = -1;
            exact_best_sum = 0;

            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
              kind = candidate / 2;
              source_bit = candidate % 2;
              source_drift = d;
              if (kind == BRANCH_DELETION)
                source_drift = d + 1;
              if (kind == BRANCH_INSERTION)
                source_drift = d - 1;
              if (source_drift < -DRIFT_MAX || source_drift > DRIFT_MAX)
                continue;
              source = state(source_drift, source_bit);
              if (!valid[source])
                continue;

              branch_value = branch_metric(k, d, x, kind, source_bit);
              sum = (metric[source] + branch_value) % METRIC_MODULUS;
              if (best < 0 || better(sum, best_sum)) begin
                best = candidate;
                best_sum = sum;
              end

              exact_sum = exact[source] + branch_value;
              if (exact_best < 0 || exact_sum < exact_best_sum) begin
                exact_best = candidate;
                exact_best_sum = exact_sum;
              end
            end

            if (best != exact_best)
              $error("modulo compare picks candidate %0d against %0d at step %0d, state (%0d, %0d)",
                     best, exact_best, k, d, x);

            decision[k * STATES + state(d, x)] = best < 0 ? 0 : best;
            next_valid[state(d, x)] = best >= 0 && !(known && x != int'(known_value_bit));
            next_metric[state(d, x)] = best_sum;
            next_exact[state(d, x)] = exact_best_sum;
          end
        end

        metric = next_metric;
        exact = next_exact;
        valid = next_valid;
      end

      // End state: (e, 0) unless it is invalid or (e, 1) is strictly better
      if (end_drift < -DRIFT_MAX || end_drift > DRIFT_MAX)
        return;
      if (valid[state(end_drift, 0)] &&
          !(valid[state(end_drift, 1)] && better(metric[state(end_drift, 1)], metric[state(end_drift, 0)])))
        current_bit = 0;
      else if (valid[state(end_drift, 1)])
        current_bit = 1;
      else
        return;
      found = 1;

      // Traceback
      current_drift = end_drift;
      for (int k = length - 1; k >= 0; k--) begin
        index = decision[k * STATES + state(current_drift, current_bit)];
        kind = index / 2;
        bits.push_front(current_bit[0]);
        drift.push_front(current_drift);
        branch.push_front(kind);
        if (kind == BRANCH_DELETION)
          current_drift++;
        if (kind == BRANCH_INSERTION)
          current_drift--;
        current_bit = index % 2;
      end
    endfunction

  endclass

endpackage

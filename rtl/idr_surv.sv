// Survivor memory and traceback. Decisions are packed two steps to a word
// into one of two ping-pong SRAM pairs, and every job the BMU hands over waits
// in an in-order queue until the realigner takes it. A decoded job is traced
// from its end state newest word first, two chained steps per cycle on a
// registered SRAM word, and its pair is free again once the last word is read.
// Each step stores the weak and zero flags of its oldest window position only,
// and the segment's last word adds those of every position of step L-1, so the
// traceback rebuilds each step's window in a history register as it reads.
module idr_surv
  import idr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          job_valid,
  output logic                          job_ready,
  input  logic                          job_decode,
  input  logic [2:0]                    job_track,
  input  logic [LOST_BITS-1:0]          job_lost,
  input  logic                          job_out_of_window,
  input  logic [LENGTH_BITS-1:0]        job_length,

  input  logic                          decision_valid,
  input  logic                          decision_first,
  input  logic                          decision_last,
  input  logic [DECISION_BITS-1:0]      decision_bits,
  input  logic [FLAG_BITS-1:0]          decision_flags,
  input  logic                          end_valid,
  input  logic                          end_found,
  input  logic                          end_x,
  input  logic [DRIFT_BITS-1:0]         end_drift,

  output logic                          seg_valid,
  input  logic                          seg_ready,
  output logic                          seg_decode,
  output logic [2:0]                    seg_track,
  output logic [LOST_BITS-1:0]          seg_lost,
  output logic                          seg_out_of_window,
  output logic                          seg_no_path,
  output logic [LENGTH_BITS-1:0]        seg_length,

  output logic                          trace_valid,
  output logic [STEP_BITS-1:0]          trace_step,
  output logic [1:0]                    trace_bit,
  output logic [1:0]                    trace_slip,
  output logic [1:0]                    trace_weak,
  output logic [1:0]                    trace_zero,
  output logic                          trace_last
);

  localparam int WORD_INDEX_BITS = STEP_BITS - 1;
  localparam int BANKS = 4;

  // Word format
  localparam int STEP_FLAGS = 2 * DECISION_BITS;
  localparam int LAST_FLAGS = STEP_FLAGS + 4;
  localparam int PACKED_BITS = LAST_FLAGS + FLAG_BITS;

  // Positions k - W to k + 1 + W of the pair in the traceback
  localparam int HISTORY = POSITIONS + 1;

  // At most two decoded jobs wait in the queue, one per pair. The other two
  // entries let erase jobs pass the BMU while both pairs are in use.
  localparam int QUEUE_ENTRIES = 4;

  typedef struct packed {
    logic                    decode;
    logic [2:0]              track;
    logic [LOST_BITS-1:0]    lost;
    logic                    out_of_window;
    logic [LENGTH_BITS-1:0]  length;
    logic                    pair;
  } job_entry_t;

  // Input stage
  logic                          stage_valid;
  logic                          stage_first;
  logic                          stage_last;
  logic [DECISION_BITS-1:0]      stage_bits;
  logic [FLAG_BITS-1:0]          stage_flags;
  logic                          stage_end_valid;
  logic                          stage_end_found;
  logic                          stage_end_x;
  logic [DRIFT_BITS-1:0]         stage_end_drift;

  // Forward pass and packing
  logic [STEP_BITS-1:0]          fill_count;
  logic [WORD_INDEX_BITS-1:0]    fill_word;
  logic                          fill_odd;
  logic                          fill_pair;
  logic                          ended_pair;
  logic                          pack_clk;
  logic [DECISION_BITS-1:0]      pack_bits;
  logic [1:0]                    pack_oldest;
  logic [1:0]                    stage_oldest;
  logic [FLAG_BITS-1:0]          last_flags;
  logic                          write_enable;
  logic [1:0]                    write_bank;
  logic [SURVIVOR_WORD-1:0]      write_data;

  // Pairs
  logic [1:0]                    pair_busy;
  logic [1:0]                    pair_done;
  logic [1:0]                    pair_found;
  logic [1:0]                    pair_x;
  logic [1:0][DRIFT_BITS-1:0]    pair_drift;
  logic [1:0][WORD_INDEX_BITS-1:0] pair_last_word;
  logic                          alloc_pair;

  // Job queue
  job_entry_t                    queue [QUEUE_ENTRIES];
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [2:0]                    queue_count;
  logic                          job_take;
  job_entry_t                    head;
  logic                          head_ready;
  logic                          seg_load;
  logic                          seg_take;

  // Traceback
  logic                          trace_pair;
  logic                          trace_start;
  logic                          trace_issuing;
  logic                          read_first;
  logic [WORD_INDEX_BITS-1:0]    read_word;
  logic [1:0]                    read_bank;
  logic [BANKS-1:0][SURVIVOR_WORD-1:0] bank_data;
  logic [SURVIVOR_WORD-1:0]      fetch_data;
  logic                          fetch_valid;
  logic                          fetch_first;
  logic                          fetch_last;
  logic [WORD_INDEX_BITS-1:0]    fetch_word;
  logic [1:0]                    fetch_bank;
  logic                          word_valid;
  logic                          word_last;
  logic [WORD_INDEX_BITS-1:0]    word_index;
  logic [2*DECISION_BITS-1:0]    word;
  logic [HISTORY-1:0]            history_weak;
  logic [HISTORY-1:0]            history_zero;
  logic [STATES-1:0]             start_state;
  logic [STATES-1:0]             trace_state;
  logic [STATES-1:0]             middle_state;
  logic [STATES-1:0]             next_state;
  logic                          odd_bit;
  logic                          odd_slip;
  logic                          odd_weak;
  logic                          odd_zero;
  logic                          even_bit;
  logic                          even_slip;
  logic                          even_weak;
  logic                          even_zero;

  // Input stage
  // The decisions cross the pass-through corridor, so they are registered
  // again on this side before packing.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_end_valid <= 1'b0;
    end else begin
      stage_valid <= decision_valid;
      stage_first <= decision_first;
      stage_last <= decision_last;
      stage_end_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_bits <= decision_bits;
    stage_flags <= decision_flags;
    stage_end_found <= end_found;
    stage_end_x <= end_x;
    stage_end_drift <= end_drift;
  end

  // Step count
  // Steps may arrive with gaps, so the word address comes from a count of
  // the segment's steps, never from the cycle.
  assign fill_odd = !stage_first && fill_count[0];
  assign fill_word = fill_count[STEP_BITS-1:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
      fill_pair <= 1'b0;
      ended_pair <= 1'b0;
    end else if (stage_valid) begin
      fill_count <= stage_first ? STEP_BITS'(1) : fill_count + 1'b1;
      if (stage_last) begin
        fill_pair <= !fill_pair;
        ended_pair <= fill_pair;
      end
    end
  end

  // Packing register
  idr_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (stage_valid && !fill_odd),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // Flags of position k - W, weak in bit 0 and zero in bit 1
  assign stage_oldest = {stage_flags[POSITIONS], stage_flags[0]};

  always_ff @(posedge pack_clk) begin
    pack_bits <= stage_bits;
    pack_oldest <= stage_oldest;
  end

  // Word write
  assign write_enable = stage_valid && fill_odd;
  assign write_bank = {fill_pair, fill_word[WORD_INDEX_BITS-1]};
  assign last_flags = stage_last ? stage_flags : '0;
  assign write_data = {(SURVIVOR_WORD - PACKED_BITS)'(0), last_flags, stage_oldest, pack_oldest, stage_bits, pack_bits};

  // Survivor SRAMs
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_enable && write_bank == 2'(b);
    assign bank_read = trace_issuing && read_bank == 2'(b);

    idr_sram_256x256 u_sram (
      .clk         (clk),
      .enable      (bank_write || bank_read),
      .test_enable (scan_en),
      .write       (bank_write),
      .address     (bank_write ? fill_word[7:0] : read_word[7:0]),
      .write_data  (write_data),
      .read_data   (bank_data[b])
    );

    // Checks start once the synchronized reset is known, a few cycles after power-up.
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(bank_write && bank_read));

    // The SRAM's clock is gated by its enable, so its read data holds the
    // last word after a cycle without an access. A fetched word is valid
    // only in the cycle after a read of this SRAM. The word and flag history
    // load fetch_data in every cycle; their idle loads are never used. The
    // check names bank_read's terms: the simulator's past value of the net
    // itself did not follow its drivers.
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (fetch_valid && (fetch_bank == 2'(b))) |-> $past(trace_issuing && (read_bank == 2'(b))));
  end

  // End of the forward pass
  always_ff @(posedge clk) begin
    if (stage_valid && stage_last) begin
      pair_last_word[fill_pair] <= fill_word;
    end
    if (stage_end_valid) begin
      pair_found[ended_pair] <= stage_end_found;
      pair_x[ended_pair] <= stage_end_x;
      pair_drift[ended_pair] <= stage_end_drift;
    end
  end

  // Job queue
  assign job_ready = queue_count != 3'(QUEUE_ENTRIES) && (!job_decode || !pair_busy[alloc_pair]);
  assign job_take = job_valid && job_ready;
  assign head = queue[queue_read];
  assign head_ready = queue_count != '0 && (!head.decode || pair_done[head.pair]);
  assign seg_load = head_ready && !seg_valid && !trace_issuing;

  always_ff @(posedge clk) begin
    if (job_take) begin
      queue[queue_write] <= '{
        decode:        job_decode,
        track:         job_track,
        lost:          job_lost,
        out_of_window: job_out_of_window,
        length:        job_length,
        pair:          alloc_pair
      };
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (job_take) begin
        queue_write <= queue_write + 1'b1;
      end
      if (seg_load) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 3'(job_take) - 3'(seg_load);
    end
  end

  // Pair busy flags
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_busy <= '0;
      pair_done <= '0;
      alloc_pair <= 1'b0;
    end else begin
      if (job_take && job_decode) begin
        pair_busy[alloc_pair] <= 1'b1;
        alloc_pair <= !alloc_pair;
      end
      if (stage_end_valid) begin
        pair_done[ended_pair] <= 1'b1;
      end
      if (seg_load && head.decode && !pair_found[head.pair]) begin
        pair_busy[head.pair] <= 1'b0;
        pair_done[head.pair] <= 1'b0;
      end
      if (fetch_valid && fetch_last) begin
        pair_busy[fetch_bank[1]] <= 1'b0;
        pair_done[fetch_bank[1]] <= 1'b0;
      end
    end
  end

  // Segment job
  // A decoded job without a valid end state leaves as erasures and frees
  // its pair at once.
  assign seg_take = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
      seg_decode <= 1'b0;
      seg_track <= '0;
      seg_lost <= '0;
      seg_out_of_window <= 1'b0;
      seg_no_path <= 1'b0;
      seg_length <= '0;
      trace_pair <= 1'b0;
    end else if (seg_load) begin
      seg_valid <= 1'b1;
      seg_decode <= head.decode && pair_found[head.pair];
      seg_track <= head.track;
      seg_lost <= head.lost;
      seg_out_of_window <= head.out_of_window;
      seg_no_path <= head.decode && !pair_found[head.pair];
      seg_length <= head.length;
      trace_pair <= head.pair;
    end else if (seg_take) begin
      seg_valid <= 1'b0;
    end
  end

  // Read issue
  assign trace_start = seg_take && seg_decode;
  assign read_bank = {trace_pair, read_word[WORD_INDEX_BITS-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      trace_issuing <= 1'b0;
    end else if (trace_start) begin
      trace_issuing <= 1'b1;
    end else if (read_word == '0) begin
      trace_issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      read_word <= pair_last_word[trace_pair];
    end else if (trace_issuing) begin
      read_word <= read_word - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= trace_start;
  end

  // Read data
  // The macro's read data is good only in the cycle after the read, so it is
  // captured then, whatever the next cycle does with the SRAM.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= trace_issuing;
      word_valid <= fetch_valid;
    end
  end

  assign fetch_data = bank_data[fetch_bank];

  always_ff @(posedge clk) begin
    fetch_first <= read_first;
    fetch_last <= read_word == '0;
    fetch_word <= read_word;
    fetch_bank <= read_bank;
    word_last <= fetch_last;
    word_index <= fetch_word;
    word <= fetch_data[0 +: 2*DECISION_BITS];
  end

  // Flag history
  // Position k - W + i of the even step k sits at index i. Each word brings
  // its two oldest positions and the rest shift up by two, except that the
  // first word of a traceback fills them from the last step's flags. Reads of
  // one traceback are back to back, so the shift needs no enable.
  always_ff @(posedge clk) begin
    history_weak[0] <= fetch_data[STEP_FLAGS];
    history_zero[0] <= fetch_data[STEP_FLAGS+1];
    history_weak[1] <= fetch_data[STEP_FLAGS+2];
    history_zero[1] <= fetch_data[STEP_FLAGS+3];
    for (int i = 2; i < HISTORY; i++) begin
      if (fetch_first) begin
        history_weak[i] <= fetch_data[LAST_FLAGS+i-1];
        history_zero[i] <= fetch_data[LAST_FLAGS+POSITIONS+i-1];
      end else begin
        history_weak[i] <= history_weak[i-2];
        history_zero[i] <= history_zero[i-2];
      end
    end
  end

  // Start state
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      start_state[s] = pair_drift[trace_pair] == DRIFT_BITS'(s / 2 - DRIFT_MAX) && pair_x[trace_pair] == 1'(s % 2);
    end
  end

  // Two chained steps
  idr_traceback_step u_odd_step (
    .state     (trace_state),
    .decisions (word[DECISION_BITS +: DECISION_BITS]),
    .flags     ({history_zero[1 +: POSITIONS], history_weak[1 +: POSITIONS]}),
    .previous  (middle_state),
    .bit_value (odd_bit),
    .slip      (odd_slip),
    .weak_flag (odd_weak),
    .zero_flag (odd_zero)
  );

  idr_traceback_step u_even_step (
    .state     (middle_state),
    .decisions (word[0 +: DECISION_BITS]),
    .flags     ({history_zero[0 +: POSITIONS], history_weak[0 +: POSITIONS]}),
    .previous  (next_state),
    .bit_value (even_bit),
    .slip      (even_slip),
    .weak_flag (even_weak),
    .zero_flag (even_zero)
  );

  // Trace state
  // A new traceback may start in the cycle in which the previous one
  // computes its last word, whose result is not needed, so the start wins.
  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_state <= start_state;
    end else if (word_valid) begin
      trace_state <= next_state;
    end
  end

  // Traced stream
  always_ff @(posedge clk) begin
    if (reset) begin
      trace_valid <= 1'b0;
      trace_step <= '0;
      trace_bit <= '0;
      trace_slip <= '0;
      trace_weak <= '0;
      trace_zero <= '0;
      trace_last <= 1'b0;
    end else begin
      trace_valid <= word_valid;
      trace_last <= word_valid && word_last;
      if (word_valid) begin
        trace_step <= {word_index, 1'b0};
        trace_bit <= {odd_bit, even_bit};
        trace_slip <= {odd_slip, even_slip};
        trace_weak <= {odd_weak, even_weak};
        trace_zero <= {odd_zero, even_zero};
      end
    end
  end

  // Invariants
  // Checks start once the synchronized reset is known, a few cycles after power-up.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid |-> pair_busy[fill_pair] && !pair_done[fill_pair]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid && stage_last |-> fill_odd);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) trace_start |-> pair_found[trace_pair] && pair_done[trace_pair]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) word_valid && !trace_start |-> $onehot(trace_state));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) fetch_valid && !fetch_last |=> fetch_valid && !fetch_first);

endmodule

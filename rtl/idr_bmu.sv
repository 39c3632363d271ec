// Branch metric unit: descriptor sequencing, prefetch and the step window
//
// A descriptor is held while its job goes to the survivor unit; the reader then
// fetches the segment's words from start - W on into a six-word FIFO and runs
// up to one segment ahead of the window. The window holds the 2W + 1 soft values
// of step k and shifts one position per step, and the next segment is primed in
// one cycle from the head of the FIFO, so its first step can follow the last
// step of the current one. Each step registers the branch metrics, flags and
// known bit.
module idr_bmu
  import idr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // descriptors
  input  logic                            desc_valid,
  output logic                            desc_ready,
  input  logic [2:0]                      desc_track,
  input  logic [7:0]                      desc_word,
  input  logic [2:0]                      desc_offset,
  input  logic [LENGTH_BITS-1:0]          desc_length,
  input  logic                            desc_out_of_window,
  input  logic                            desc_saturated,
  input  logic [LOST_BITS-1:0]            desc_lost,

  // read port
  output logic                            rd_request,
  output logic [2:0]                      rd_track,
  output logic [7:0]                      rd_word,
  input  logic                            rd_grant,
  input  logic                            rd_data_valid,
  input  logic [31:0]                     rd_data,

  // release, and the descriptor waiting here when it will be decoded
  output logic                            release_valid,
  output logic [2:0]                      release_track,
  output logic                            waiting_held,
  output logic [2:0]                      waiting_track,
  output logic [7:0]                      waiting_word,

  // jobs
  output logic                            job_valid,
  input  logic                            job_ready,
  output logic                            job_decode,
  output logic [2:0]                      job_track,
  output logic [LOST_BITS-1:0]            job_lost,
  output logic                            job_out_of_window,
  output logic [LENGTH_BITS-1:0]          job_length,

  // steps
  output logic                            step_valid,
  output logic                            step_first,
  output logic                            step_last,
  output logic [DRIFT_BITS-1:0]           step_end_drift,
  output logic [2*POSITIONS*3-1:0]        step_normal,
  output logic [INSERT_DRIFTS*4*4-1:0]    step_insert,
  output logic [3:0]                      step_delete,
  output logic                            step_known_valid,
  output logic                            step_known_value,
  output logic [FLAG_BITS-1:0]            step_flags,

  // register bus
  input  logic                            reg_valid,
  input  logic                            reg_write,
  input  logic [7:0]                      reg_address,
  input  logic [31:0]                     reg_write_data,
  output logic [31:0]                     reg_read_data,

  // configuration
  input  logic [3:0]                      cfg_seg_blocks,
  input  logic [2:0]                      cfg_weak_conf,
  input  logic [3:0]                      cfg_ins_penalty,
  input  logic [3:0]                      cfg_del_penalty
);

  localparam int W = DRIFT_MAX;
  // A prime takes up to three words at once; the six-word depth leaves enough
  // behind it to ride out 16 back-to-back writes to the track being read.
  localparam int FIFO_DEPTH = 6;
  localparam int WORD_COUNT_BITS = 7;

  // Descriptor and job
  logic                       pending_valid;
  logic                       pending_decode;
  logic                       pending_job_sent;
  logic [2:0]                 pending_track;
  logic [7:0]                 pending_word;
  logic [2:0]                 pending_offset;
  logic [LENGTH_BITS-1:0]     pending_length;
  logic                       pending_out_of_window;
  logic [LOST_BITS-1:0]       pending_lost;
  logic [3:0]                 pending_seg_blocks;

  logic [10:0]                start_address;
  logic [10:0]                first_address;
  logic [7:0]                 first_word;
  logic [2:0]                 first_pos;
  logic [2:0]                 tail_words;
  logic [WORD_COUNT_BITS-1:0] word_count;
  logic [WORD_COUNT_BITS-1:0] release_index;
  logic [STEP_BITS-1:0]       segment_last_step;
  logic [DRIFT_BITS-1:0]      segment_end_drift;

  logic                       take;

  always_comb begin
    desc_ready = !pending_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_job_sent <= 1'b0;
      pending_decode <= 1'b0;
    end else if (desc_valid && desc_ready) begin
      pending_valid <= 1'b1;
      pending_job_sent <= 1'b0;
      pending_decode <= !desc_out_of_window && !desc_saturated;
    end else begin
      if (job_valid && job_ready) begin
        pending_job_sent <= 1'b1;
      end
      if (take) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      pending_track <= desc_track;
      pending_word <= desc_word;
      pending_offset <= desc_offset;
      pending_length <= desc_length;
      pending_out_of_window <= desc_out_of_window;
      pending_lost <= desc_lost;
      pending_seg_blocks <= cfg_seg_blocks;
    end
  end

  // Segment geometry
  // The reader starts W bits ahead of the segment and stops W bits behind step
  // L - 1. The end drift is the low five bits of R because L is a multiple of 64.
  always_comb begin
    start_address = {pending_word, pending_offset};
    first_address = start_address - 11'(W);
    first_word = first_address[10:3];
    first_pos = first_address[2:0];
    tail_words = 3'((6'(first_pos) + 6'(2 * W - 1)) >> 3);
    word_count = WORD_COUNT_BITS'({pending_seg_blocks, tail_words}) + 1'b1;
    release_index = WORD_COUNT_BITS'(((LENGTH_BITS + 1)'(pending_length) + (LENGTH_BITS + 1)'(first_pos)
                                      + (LENGTH_BITS + 1)'(W - 1)) >> 3);
    segment_last_step = {pending_seg_blocks - 4'd1, 6'h3f};
    segment_end_drift = pending_length[DRIFT_BITS-1:0];
  end

  always_comb begin
    waiting_held = pending_valid && pending_decode;
    waiting_track = pending_track;
    waiting_word = pending_word;
  end

  always_comb begin
    job_valid = pending_valid && !pending_job_sent;
    job_decode = pending_decode;
    job_track = pending_track;
    job_lost = pending_lost;
    job_out_of_window = pending_out_of_window;
    job_length = pending_length;
  end

  // Reader
  logic                       next_valid;
  logic [2:0]                 fifo_count;
  logic [1:0]                 fifo_pop;

  logic [WORD_COUNT_BITS-1:0] words_remaining;
  logic [WORD_COUNT_BITS-1:0] release_countdown;
  logic                       release_pending;
  logic                       granted;
  logic                       granted_last;
  logic [WORD_COUNT_BITS-1:0] words_after;
  logic [3:0]                 occupancy;
  logic                       release_now;

  always_comb begin
    take = pending_valid && pending_job_sent && (words_remaining == '0)
           && (!pending_decode || !next_valid);
    granted = rd_request && rd_grant;
    words_after = words_remaining - WORD_COUNT_BITS'(granted);
    occupancy = 4'(fifo_count) - 4'(fifo_pop) + 4'(rd_data_valid) + 4'(granted) + 4'(granted_last);
    release_now = granted && release_pending && (release_countdown == '0);
  end

  // A request stays up until granted; a new one needs room for its word in
  // the FIFO after every word already granted has arrived.
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_request <= 1'b0;
      granted_last <= 1'b0;
      words_remaining <= '0;
      release_pending <= 1'b0;
    end else begin
      rd_request <= (rd_request && !rd_grant) || ((words_after != '0) && (occupancy < 4'(FIFO_DEPTH)));
      granted_last <= granted;
      if (take && pending_decode) begin
        words_remaining <= word_count;
        release_pending <= 1'b1;
      end else begin
        words_remaining <= words_after;
        if (release_now) begin
          release_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_track <= '0;
    end else if (take) begin
      rd_track <= pending_track;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rd_word <= first_word;
      release_countdown <= release_index;
    end else if (granted) begin
      rd_word <= rd_word + 1'b1;
      if (release_countdown != '0) begin
        release_countdown <= release_countdown - 1'b1;
      end
    end
  end

  // Release
  // Only a decoded segment is held in the input buffer, so only its reader
  // releases one.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_track <= rd_track;
  end

  // Prefetch FIFO
  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_kept;

  always_comb begin
    fifo_kept = fifo_count - 3'(fifo_pop);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_kept + 3'(rd_data_valid);
    end
  end

  always_ff @(posedge clk) begin
    if ((fifo_pop != '0) || rd_data_valid) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_word[i] <= rd_data;
        for (int p = 0; p < 4; p++) begin
          if ((i + p < FIFO_DEPTH) && (fifo_pop == 2'(p)) && (3'(i) < fifo_kept)) begin
            fifo_word[i] <= fifo_word[i + p];
          end
        end
      end
    end
  end

  // Window
  logic [2:0]                 next_first_pos;
  logic [WORD_COUNT_BITS-1:0] next_word_count;
  logic [STEP_BITS-1:0]       next_last_step;
  logic [DRIFT_BITS-1:0]      next_end_drift;

  logic                       segment_active;
  logic [3:0]                 window [POSITIONS];
  logic                       window_full;
  logic                       window_first;
  logic                       window_last;
  logic [STEP_BITS-1:0]       next_step;
  logic [STEP_BITS-1:0]       last_step;
  logic [DRIFT_BITS-1:0]      end_drift;

  logic [31:0]                word_data;
  logic [2:0]                 word_index;
  logic                       word_valid;
  logic [WORD_COUNT_BITS-1:0] words_left;

  logic                       fire;
  logic                       shift;
  logic                       prime;
  logic                       refill;
  logic [1:0]                 prime_words;
  logic [3:0]                 new_position;
  logic [95:0]                prime_span;
  logic [2:0]                 prime_index;
  logic [4:0]                 after_window;

  always_comb begin
    fire = segment_active && window_full;
    shift = segment_active && word_valid && !(window_full && window_last);
    // The position after the window lies in the fourth word of the span only
    // at W = 8 with a segment starting at offset 7. The word register then
    // starts empty and a refill brings that word, which costs one step cycle.
    after_window = 5'(next_first_pos) + 5'(POSITIONS);
    prime_words = (after_window[4:3] == 2'd3) ? 2'd3 : after_window[4:3] + 2'd1;
    prime = next_valid && (!segment_active || (fire && window_last))
            && (fifo_count >= 3'(prime_words));
    refill = (words_left != '0) && (fifo_count != '0)
             && (!word_valid || (shift && (word_index == 3'd7)));
    if (prime) begin
      fifo_pop = prime_words;
    end else begin
      fifo_pop = 2'(refill);
    end
    new_position = word_data[4*word_index +: 4];
    prime_span = {fifo_word[2], fifo_word[1], fifo_word[0]};
    prime_index = after_window[2:0];
  end

  // Segment hand-over from the reader
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (take && pending_decode) begin
      next_valid <= 1'b1;
    end else if (prime) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && pending_decode) begin
      next_first_pos <= first_pos;
      next_word_count <= word_count;
      next_last_step <= segment_last_step;
      next_end_drift <= segment_end_drift;
    end
  end

  // Window control
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_active <= 1'b0;
      window_full <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end else if (prime) begin
      segment_active <= 1'b1;
      window_full <= 1'b1;
      window_first <= 1'b1;
      window_last <= 1'b0;
    end else if (shift) begin
      window_full <= 1'b1;
      window_first <= 1'b0;
      window_last <= (next_step == last_step);
    end else if (fire) begin
      window_full <= 1'b0;
      if (window_last) begin
        segment_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      next_step <= STEP_BITS'(1);
      last_step <= next_last_step;
      end_drift <= next_end_drift;
    end else if (shift) begin
      next_step <= next_step + 1'b1;
    end
  end

  // Window positions
  always_ff @(posedge clk) begin
    if (prime) begin
      for (int i = 0; i < POSITIONS; i++) begin
        window[i] <= prime_span[4*(32'(next_first_pos) + i) +: 4];
      end
    end else if (shift) begin
      for (int i = 0; i < POSITIONS - 1; i++) begin
        window[i] <= window[i + 1];
      end
      window[POSITIONS-1] <= new_position;
    end
  end

  // Word being unpacked
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      words_left <= '0;
    end else if (prime) begin
      word_valid <= after_window[4:3] != 2'd3;
      words_left <= next_word_count - WORD_COUNT_BITS'(prime_words);
    end else if (refill) begin
      word_valid <= 1'b1;
      words_left <= words_left - 1'b1;
    end else if (shift && (word_index == 3'd7)) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      word_data <= fifo_word[3'(after_window[4:3])];
      word_index <= prime_index;
    end else if (refill) begin
      word_data <= fifo_word[0];
      word_index <= '0;
    end else if (shift) begin
      word_index <= word_index + 1'b1;
    end
  end

  // Known bits
  logic known_valid;
  logic known_value;

  idr_known_table u_known (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .load_first     (prime),
    .load_next      (shift),
    .next_step      (next_step),
    .known_valid    (known_valid),
    .known_value    (known_value)
  );

  // Configuration copies
  // CONFIG changes only while no segment is between its closing mark and its
  // last beat, so these local copies may lag by a cycle; they keep the metric
  // fan-out off the ring.
  logic [2:0] weak_conf;
  logic [3:0] ins_penalty;
  logic [3:0] del_penalty;

  always_ff @(posedge clk) begin
    weak_conf <= cfg_weak_conf;
    ins_penalty <= cfg_ins_penalty;
    del_penalty <= cfg_del_penalty;
  end

  // Branch metrics
  logic [2:0] confidence [POSITIONS];
  logic       hard [POSITIONS];
  logic [3:0] single_sum [POSITIONS];
  logic [3:0] pair_sum [INSERT_DRIFTS];
  logic [2*POSITIONS*3-1:0]     normal;
  logic [INSERT_DRIFTS*4*4-1:0] insert;
  logic [FLAG_BITS-1:0]         flags;

  function automatic logic [3:0] saturate(input logic [4:0] sum);
    return sum[4] ? 4'hf : sum[3:0];
  endfunction

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      hard[i] = window[i][3];
      confidence[i] = window[i][2:0];
    end
  end

  // Normal cost and flags per position
  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      for (int x = 0; x < 2; x++) begin
        normal[3*(2*i+x) +: 3] = (hard[i] != x[0]) ? confidence[i] : 3'd0;
      end
      flags[i] = (confidence[i] <= weak_conf);
      flags[POSITIONS+i] = (confidence[i] == 3'd0);
    end
  end

  // Insertion metrics
  // The four (b, x) pairs of a drift pick, by the two mismatches, among the
  // penalty alone, one confidence plus penalty and both plus penalty.
  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      single_sum[i] = saturate(5'(confidence[i]) + 5'(ins_penalty));
    end
    for (int j = 0; j < INSERT_DRIFTS; j++) begin
      pair_sum[j] = saturate(5'(confidence[j]) + 5'(confidence[j+1]) + 5'(ins_penalty));
    end
    for (int j = 0; j < INSERT_DRIFTS; j++) begin
      for (int b = 0; b < 2; b++) begin
        for (int x = 0; x < 2; x++) begin
          case ({hard[j] != b[0], hard[j+1] != x[0]})
            2'b00:   insert[4*(4*j+2*b+x) +: 4] = ins_penalty;
            2'b01:   insert[4*(4*j+2*b+x) +: 4] = single_sum[j+1];
            2'b10:   insert[4*(4*j+2*b+x) +: 4] = single_sum[j];
            default: insert[4*(4*j+2*b+x) +: 4] = pair_sum[j];
          endcase
        end
      end
    end
  end

  // Step register
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= fire;
      step_first <= fire && window_first;
      step_last <= fire && window_last;
    end
  end

  always_ff @(posedge clk) begin
    step_end_drift <= end_drift;
    step_normal <= normal;
    step_insert <= insert;
    step_delete <= del_penalty;
    step_known_valid <= known_valid;
    step_known_value <= known_value;
    step_flags <= flags;
  end

  // FIFO bounds
  // Checks start once the synchronized reset is known, a few cycles after power-up.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) 3'(fifo_pop) <= fifo_count);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (fifo_kept + 3'(rd_data_valid)) <= 3'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) prime |-> (words_left == '0));

endmodule

// Turmeric-IDR trellis resynchronizer for eight tape read tracks
module turmeric_idr
  import idr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Read channel
  input  logic                   rc_valid,
  input  logic [2:0]             rc_track,
  input  logic [31:0]            rc_soft,
  input  logic                   rc_mark,
  input  logic [2:0]             rc_mark_pos,
  input  logic                   rc_dropout,

  // C1 decoder
  output logic                   c1_valid,
  input  logic                   c1_ready,
  output logic [63:0]            c1_data,
  output logic [7:0]             c1_erase,
  output logic [2:0]             c1_track,
  output logic [7:0]             c1_segment,
  output logic                   c1_last,

  // Buffer manager pass-through
  input  logic [PASS_WIDTH-1:0]  pt_in,
  output logic [PASS_WIDTH-1:0]  pt_out,

  // Register ring
  input  logic                   ring_in,
  output logic                   ring_out,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic reset;
  logic ring_reset;

  // Descriptors
  logic                   desc_valid;
  logic                   desc_ready;
  logic [2:0]             desc_track;
  logic [7:0]             desc_word;
  logic [2:0]             desc_offset;
  logic [LENGTH_BITS-1:0] desc_length;
  logic                   desc_out_of_window;
  logic                   desc_saturated;
  logic [LOST_BITS-1:0]   desc_lost;

  // Input buffer read port and release
  logic                   rd_request;
  logic [2:0]             rd_track;
  logic [7:0]             rd_word;
  logic                   rd_grant;
  logic                   rd_data_valid;
  logic [31:0]            rd_data;
  logic                   release_valid;
  logic [2:0]             release_track;
  logic                   waiting_held;
  logic [2:0]             waiting_track;
  logic [7:0]             waiting_word;

  // Survivor jobs
  logic                   job_valid;
  logic                   job_ready;
  logic                   job_decode;
  logic [2:0]             job_track;
  logic [LOST_BITS-1:0]   job_lost;
  logic                   job_out_of_window;
  logic [LENGTH_BITS-1:0] job_length;

  // Trellis steps
  logic                             step_valid;
  logic                             step_first;
  logic                             step_last;
  logic [DRIFT_BITS-1:0]            step_end_drift;
  logic [2*POSITIONS*3-1:0]         step_normal;
  logic [INSERT_DRIFTS*4*4-1:0]     step_insert;
  logic [3:0]                       step_delete;
  logic                             step_known_valid;
  logic                             step_known_value;
  logic [FLAG_BITS-1:0]             step_flags;

  // Decisions and end state
  logic                             decision_valid;
  logic                             decision_first;
  logic                             decision_last;
  logic [DECISION_BITS-1:0]         decision_bits;
  logic [FLAG_BITS-1:0]             decision_flags;
  logic                             end_valid;
  logic                             end_found;
  logic                             end_x;
  logic [DRIFT_BITS-1:0]            end_drift;

  // Segment jobs and traced stream
  logic                   seg_valid;
  logic                   seg_ready;
  logic                   seg_decode;
  logic [2:0]             seg_track;
  logic [LOST_BITS-1:0]   seg_lost;
  logic                   seg_out_of_window;
  logic                   seg_no_path;
  logic [LENGTH_BITS-1:0] seg_length;
  logic                   trace_valid;
  logic [STEP_BITS-1:0]   trace_step;
  logic [1:0]             trace_bit;
  logic [1:0]             trace_slip;
  logic [1:0]             trace_weak;
  logic [1:0]             trace_zero;
  logic                   trace_last;

  // Register bus and configuration
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] bmu_read_data;
  logic [31:0] realign_read_data;
  logic [3:0]  cfg_seg_blocks;
  logic [1:0]  cfg_sync_blocks;
  logic [2:0]  cfg_weak_conf;
  logic [3:0]  cfg_weak_count;
  logic [3:0]  cfg_ins_penalty;
  logic [3:0]  cfg_del_penalty;

  // Status events
  logic       event_out_of_window;
  logic       event_overrun;
  logic       event_queue_full;
  logic       event_no_path;
  logic       event_lost_saturated;
  logic       event_length_saturated;
  logic [4:0] queue_count;

  // Pass-through
  logic [PASS_WIDTH-1:0] pass_middle;

  // Reset synchronizers
  idr_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  idr_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n)
  );

  assign reset = !core_reset_n;
  assign ring_reset = !ring_reset_n;

  // Input buffer
  idr_ibuf u_ibuf (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .rc_valid               (rc_valid),
    .rc_track               (rc_track),
    .rc_soft                (rc_soft),
    .rc_mark                (rc_mark),
    .rc_mark_pos            (rc_mark_pos),
    .cfg_seg_blocks         (cfg_seg_blocks),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .desc_track             (desc_track),
    .desc_word              (desc_word),
    .desc_offset            (desc_offset),
    .desc_length            (desc_length),
    .desc_out_of_window     (desc_out_of_window),
    .desc_saturated         (desc_saturated),
    .desc_lost              (desc_lost),
    .rd_request             (rd_request),
    .rd_track               (rd_track),
    .rd_word                (rd_word),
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

  // Branch metric unit
  idr_bmu u_bmu (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_track         (desc_track),
    .desc_word          (desc_word),
    .desc_offset        (desc_offset),
    .desc_length        (desc_length),
    .desc_out_of_window (desc_out_of_window),
    .desc_saturated     (desc_saturated),
    .desc_lost          (desc_lost),
    .rd_request         (rd_request),
    .rd_track           (rd_track),
    .rd_word            (rd_word),
    .rd_grant           (rd_grant),
    .rd_data_valid      (rd_data_valid),
    .rd_data            (rd_data),
    .release_valid      (release_valid),
    .release_track      (release_track),
    .waiting_held       (waiting_held),
    .waiting_track      (waiting_track),
    .waiting_word       (waiting_word),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_decode         (job_decode),
    .job_track          (job_track),
    .job_lost           (job_lost),
    .job_out_of_window  (job_out_of_window),
    .job_length         (job_length),
    .step_valid         (step_valid),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_end_drift     (step_end_drift),
    .step_normal        (step_normal),
    .step_insert        (step_insert),
    .step_delete        (step_delete),
    .step_known_valid   (step_known_valid),
    .step_known_value   (step_known_value),
    .step_flags         (step_flags),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (bmu_read_data),
    .cfg_seg_blocks     (cfg_seg_blocks),
    .cfg_weak_conf      (cfg_weak_conf),
    .cfg_ins_penalty    (cfg_ins_penalty),
    .cfg_del_penalty    (cfg_del_penalty)
  );

  // ACS array
  idr_acs u_acs (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_end_drift   (step_end_drift),
    .step_normal      (step_normal),
    .step_insert      (step_insert),
    .step_delete      (step_delete),
    .step_known_valid (step_known_valid),
    .step_known_value (step_known_value),
    .step_flags       (step_flags),
    .decision_valid   (decision_valid),
    .decision_first   (decision_first),
    .decision_last    (decision_last),
    .decision_bits    (decision_bits),
    .decision_flags   (decision_flags),
    .end_valid        (end_valid),
    .end_found        (end_found),
    .end_x            (end_x),
    .end_drift        (end_drift)
  );

  // Survivor memory and traceback
  idr_surv u_surv (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_decode        (job_decode),
    .job_track         (job_track),
    .job_lost          (job_lost),
    .job_out_of_window (job_out_of_window),
    .job_length        (job_length),
    .decision_valid    (decision_valid),
    .decision_first    (decision_first),
    .decision_last     (decision_last),
    .decision_bits     (decision_bits),
    .decision_flags    (decision_flags),
    .end_valid         (end_valid),
    .end_found         (end_found),
    .end_x             (end_x),
    .end_drift         (end_drift),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_decode        (seg_decode),
    .seg_track         (seg_track),
    .seg_lost          (seg_lost),
    .seg_out_of_window (seg_out_of_window),
    .seg_no_path       (seg_no_path),
    .seg_length        (seg_length),
    .trace_valid       (trace_valid),
    .trace_step        (trace_step),
    .trace_bit         (trace_bit),
    .trace_slip        (trace_slip),
    .trace_weak        (trace_weak),
    .trace_zero        (trace_zero),
    .trace_last        (trace_last)
  );

  // Realigner
  idr_realign u_realign (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_decode        (seg_decode),
    .seg_track         (seg_track),
    .seg_lost          (seg_lost),
    .seg_out_of_window (seg_out_of_window),
    .seg_no_path       (seg_no_path),
    .seg_length        (seg_length),
    .trace_valid       (trace_valid),
    .trace_step        (trace_step),
    .trace_bit         (trace_bit),
    .trace_slip        (trace_slip),
    .trace_weak        (trace_weak),
    .trace_zero        (trace_zero),
    .trace_last        (trace_last),
    .cfg_seg_blocks    (cfg_seg_blocks),
    .cfg_sync_blocks   (cfg_sync_blocks),
    .cfg_weak_count    (cfg_weak_count),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (realign_read_data),
    .c1_valid          (c1_valid),
    .c1_ready          (c1_ready),
    .c1_data           (c1_data),
    .c1_erase          (c1_erase),
    .c1_track          (c1_track),
    .c1_segment        (c1_segment),
    .c1_last           (c1_last),
    .event_no_path     (event_no_path)
  );

  // Register ring node
  idr_ring u_ring (
    .clk                    (clk),
    .reset                  (reset),
    .ring_clk               (ring_clk),
    .ring_reset             (ring_reset),
    .ring_reset_n_pin       (ring_rst_n),
    .scan_en                (scan_en),
    .ring_in                (ring_in),
    .ring_out               (ring_out),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_write_data         (reg_write_data),
    .bmu_read_data          (bmu_read_data),
    .realign_read_data      (realign_read_data),
    .cfg_seg_blocks         (cfg_seg_blocks),
    .cfg_sync_blocks        (cfg_sync_blocks),
    .cfg_weak_conf          (cfg_weak_conf),
    .cfg_weak_count         (cfg_weak_count),
    .cfg_ins_penalty        (cfg_ins_penalty),
    .cfg_del_penalty        (cfg_del_penalty),
    .event_out_of_window    (event_out_of_window),
    .event_overrun          (event_overrun),
    .event_queue_full       (event_queue_full),
    .event_no_path          (event_no_path),
    .event_lost_saturated   (event_lost_saturated),
    .event_length_saturated (event_length_saturated),
    .queue_count            (queue_count)
  );

  // Pass-through stages
  idr_pass_stage #(
    .WIDTH (PASS_WIDTH)
  ) u_pass_north (
    .clk (clk),
    .d   (pt_in),
    .q   (pass_middle)
  );

  idr_pass_stage #(
    .WIDTH (PASS_WIDTH)
  ) u_pass_south (
    .clk (clk),
    .d   (pass_middle),
    .q   (pt_out)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule

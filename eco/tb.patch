Revision A1 testbench: the model set to A1, dropout beats and EDGE checked, the A1 cases in the weak and resets runs
--- a/tb/idr_bench_pkg.sv
+++ b/tb/idr_bench_pkg.sv
@@ -89,6 +89,9 @@
     int low_end;
     int known_errors;     // confident wrong bits at steps that the known-bit table covers
     int last_confidence;  // >= 0: confidence of the last step's own bit
+    int visit_drift;      // != 0: the drift walks to this value and back to the end drift
+    int dropout_bit;      // >= 0: received bit in the first of the dropout beats
+    int dropout_beats;
   } segment_plan_t;
 
   function automatic segment_plan_t plan_normal(int end_drift = 0, int pairs = -1);
@@ -108,6 +111,9 @@
     plan.low_end = -1;
     plan.known_errors = 0;
     plan.last_confidence = -1;
+    plan.visit_drift = 0;
+    plan.dropout_bit = -1;
+    plan.dropout_beats = 0;
     return plan;
   endfunction
 
@@ -125,6 +131,10 @@
     int zero_alignment;
     int clamp_byte;
     bit check_bytes;      // the decoded bytes must equal the grid bytes
+    bit aligned;          // quiet, no drift event: every step's own bit is its received bit
+    longint first_bit;    // stream index of received bit 0
+    int dropout_bit;
+    int dropout_beats;
     bit transmitted[$];
     bit [3:0] received[$];
     int own[$];           // received index of each step's own bit, -1 for a deletion
@@ -152,6 +162,11 @@
     longint emitted = 0;
     segment_record_t records[$];
 
+    // Dropout beats by stream beat index, and the chance of one on any beat
+    bit dropout_beat[longint];
+    longint beats_taken = 0;
+    int dropout_permille = 0;
+
     function new(int track_number, longint unsigned seed);
       track = track_number;
       random = new(seed * 16 + longint'(track_number) + 1);
@@ -200,6 +215,18 @@
       bit fits;
       bit bounded;
 
+      // Up to the visited drift early, back to the end drift late
+      if (plan.visit_drift != 0) begin
+        int back = plan.visit_drift - plan.end_drift;
+        foreach (kind[k])
+          kind[k] = 0;
+        for (int i = 0; i < (plan.visit_drift > 0 ? plan.visit_drift : -plan.visit_drift); i++)
+          kind[plan.event_low + 4 * i] = plan.visit_drift > 0 ? 2 : 1;
+        for (int i = 0; i < (back > 0 ? back : -back); i++)
+          kind[plan.event_high - 4 * i] = back > 0 ? 1 : 2;
+        return;
+      end
+
       pairs = plan.pairs >= 0 ? plan.pairs : random.below(pair_limit + 1);
       insertions = (plan.end_drift > 0 ? plan.end_drift : 0) + pairs;
       deletions = (plan.end_drift < 0 ? -plan.end_drift : 0) + pairs;
@@ -247,6 +274,11 @@
       record.mark = !plan.missing_mark;
       record.clamp_byte = plan.clamp_byte;
       record.check_bytes = 0;
+      record.aligned = plan.quiet && plan.end_drift == 0 && plan.pairs == 0 && plan.visit_drift == 0
+                       && plan.raw_length == 0 && plan.zero_run < 0 && plan.known_errors == 0 && plan.low_start < 0;
+      record.first_bit = -1;
+      record.dropout_bit = plan.dropout_bit;
+      record.dropout_beats = plan.dropout_beats;
       record.zero_alignment = -1;
 
       if (plan.raw_length > 0) begin
@@ -320,6 +352,9 @@
 
     // Queue a segment's bits behind the pending ones
     function void commit(segment_record_t record);
+      record.first_bit = emitted;
+      for (int b = 0; b < record.dropout_beats; b++)
+        dropout_beat[(emitted + record.dropout_bit) / 8 + b] = 1;
       records.push_back(record);
       foreach (record.received[i]) begin
         stream.push_back(record.received[i]);
@@ -346,11 +381,21 @@
       stream.delete();
       stream_mark.delete();
       emitted = 0;
+      dropout_beat.delete();
+      beats_taken = 0;
+    endfunction
+
+    function bit is_dropout(longint stream_bit);
+      return dropout_beat.exists(stream_bit / 8);
     endfunction
 
     // The next beat: eight soft values and the mark in them, if any
     function void take_beat(output bit [31:0] values, output bit has_mark, output int mark_pos,
-                            output int record_index);
+                            output int record_index, output bit dropout);
+      if (dropout_permille > 0 && random.chance(dropout_permille))
+        dropout_beat[beats_taken] = 1;
+      dropout = dropout_beat.exists(beats_taken);
+      beats_taken++;
       has_mark = 0;
       mark_pos = 0;
       record_index = -1;
--- a/tb/turmeric_idr_tb.sv
+++ b/tb/turmeric_idr_tb.sv
@@ -101,9 +101,24 @@
   int same_track_run = 0;
   longint first_beat_cycle = -1;
   int first_beat_track = -1;
+  bit first_beat_dropout = 0;
   int beats_sent = 0;
   int drift_span = WINDOW;
   bit trace = 0;
+  longint mark_cycle[TRACKS];
+
+  // Dropout beats: bursts started by the bench, and what was sent
+  bit burst_dropout[TRACKS];
+  int dropout_run_track = -1;
+  longint dropout_run_last = -10;
+  int dropout_run_length = 0;
+  int dropout_run_longest[TRACKS];
+  int dropout_beats_sent = 0;
+  int dropout_beats_stalled = 0;
+  int dropout_mark_alone = 0;
+  int dropout_boundary = 0;
+  int dropout_segments_checked = 0;
+  bit dropout_track_checked[TRACKS];
 
   // Segments closed and not yet seen complete at C1
   int pending_track[TRACKS];
@@ -148,6 +163,11 @@
   longint stall_from = NEVER;
   longint stall_until = NEVER;
 
+  // EDGE as the decoded segments at C1 show it, for runs that lose segments
+  bit edge_seen = 0;
+  longint segment_first_cycle = -1;
+  longint last_segment_first_cycle = -1;
+
   // Output statistics
   int completed_total = 0;
   int completed_track[TRACKS];
@@ -280,6 +300,8 @@
     int position;
     int record_index;
     int size_before;
+    bit dropout;
+    longint beat_index;
 
     rc_valid = 0;
     rc_dropout = dropout_noise ? random.below(2) : 1'b0;
@@ -306,8 +328,19 @@
     if (track < 0)
       return;
 
-    channel[track].take_beat(values, has_mark, position, record_index);
+    // A burst of 16 dropout beats starts with a run of beats of its track
+    if (burst_dropout[track] && !(track == last_track && last_beat_cycle == cycle - 1 && same_track_run < 16)
+        && open_record[track] >= 0 && channel[track].records[open_record[track]].aligned
+        && open_bits[track] >= 200 && open_bits[track] <= 64 * model.seg_blocks - 300) begin
+      for (int b = 0; b < 16; b++)
+        channel[track].dropout_beat[channel[track].beats_taken + b] = 1;
+      burst_dropout[track] = 0;
+    end
+
+    beat_index = channel[track].beats_taken;
+    channel[track].take_beat(values, has_mark, position, record_index, dropout);
     rc_valid = 1;
+    rc_dropout = dropout;
     rc_track = track;
     rc_soft = values;
     rc_mark = has_mark;
@@ -315,14 +348,19 @@
     if (first_beat_cycle < 0) begin
       first_beat_cycle = cycle;
       first_beat_track = track;
+      first_beat_dropout = dropout;
     end
     beats_sent++;
 
+    if (dropout)
+      note_dropout(track, beat_index, has_mark, position);
+
     // The model takes the beat as the port register does
     size_before = model.expected.size();
-    model.beat(track, values, has_mark, position);
+    model.beat(track, values, has_mark, position, dropout);
     if (has_mark) begin
       marks_sent[track]++;
+      mark_cycle[track] = cycle;
       note_mark(track, position, record_index, size_before);
     end
     else begin
@@ -351,6 +389,30 @@
     end
   endfunction
 
+  // Runs of dropout beats in consecutive cycles, and dropout beats at marks
+  function automatic void note_dropout(int track, longint beat_index, bit has_mark, int position);
+    dropout_beats_sent++;
+    if (cycle >= stall_from && cycle < stall_until)
+      dropout_beats_stalled++;
+    if (track == dropout_run_track && cycle == dropout_run_last + 1)
+      dropout_run_length++;
+    else
+      dropout_run_length = 1;
+    dropout_run_track = track;
+    dropout_run_last = cycle;
+    if (dropout_run_length > dropout_run_longest[track])
+      dropout_run_longest[track] = dropout_run_length;
+
+    if (has_mark) begin
+      bit earlier = channel[track].dropout_beat.exists(beat_index - 1);
+      bit later = channel[track].dropout_beat.exists(beat_index + 1);
+      if (!earlier && !later && position > 0)
+        dropout_mark_alone++;
+      if (earlier && later)
+        dropout_boundary++;
+    end
+  endfunction
+
   // Segments that the model lists, moved into the output queues
   function automatic void take_expected();
     idr_segment_t segment;
@@ -405,6 +467,30 @@
           clamp_checked++;
         end
 
+        // Quiet segments at drift 0: a byte is erased exactly when it holds a
+        // bit of a dropout beat, and every other byte is the grid byte
+        if (closed.aligned && closed.first_bit >= 0) begin
+          int hits = 0;
+          bit hit;
+          for (int j = sync_bytes; j < closed.length / 8; j++) begin
+            hit = 0;
+            for (int i = 0; i < 8; i++) begin
+              grid_byte[7 - i] = closed.transmitted[8 * j + i];
+              if (channel[track].is_dropout(closed.first_bit + 8 * j + i))
+                hit = 1;
+            end
+            hits += hit;
+            if (result.erase[j - sync_bytes] != hit || (!hit && result.data[j - sync_bytes] != grid_byte))
+              bench_error($sformatf("model: track %0d tag %0d byte %0d is %02h erased %0d, sent %02h with dropout %0d",
+                                    track, result.tag, j - sync_bytes, result.data[j - sync_bytes],
+                                    result.erase[j - sync_bytes], grid_byte, hit));
+          end
+          if (hits > 0) begin
+            dropout_segments_checked++;
+            dropout_track_checked[track] = 1;
+          end
+        end
+
         // Segments whose decoded bytes must be the grid bytes
         if (closed.check_bytes) begin
           for (int j = sync_bytes; j < closed.length / 8; j++) begin
@@ -467,6 +553,7 @@
       bench_error($sformatf("%s: unknown C1 track, tag or last at cycle %0d", test, cycle));
     if (!segment_open) begin
       segment_open = 1;
+      segment_first_cycle = cycle;
       segment_beat = 0;
       segment_track = c1_track;
       segment_tag = c1_segment;
@@ -579,7 +666,10 @@
       decoded_track[track]++;
       decoded_total++;
       slips_track[track] += expected.slips;
+      if (expected.window_edge)
+        edge_seen = 1;
     end
+    last_segment_first_cycle = segment_first_cycle;
     foreach (segment_erase[j])
       erased_bytes += segment_erase[j];
 
@@ -601,6 +691,8 @@
     int id;
     ring.send(0, 1, address[7:0], data, 2'b00, 0, 2'b01, data, 32'hFFFF_FFFF, id);
     model.write_register(address, data);
+    if (address == ADDRESS_STATUS && data[8])
+      edge_seen = 0;
   endtask
 
   // A write that the block must not perform, or that changes nothing the model keeps
@@ -666,8 +758,8 @@
   endtask
 
   task automatic check_status(input bit overrun = 0, input bit queue_full = 0);
-    bit [31:0] value = {26'h0, model.status_length_saturated, 1'b0, model.status_no_path, queue_full, overrun,
-                        model.status_out_of_window};
+    bit [31:0] value = {23'h0, lossy ? edge_seen : model.status_edge, 2'b0, model.status_length_saturated, 1'b0,
+                        model.status_no_path, queue_full, overrun, model.status_out_of_window};
     reg_expect(ADDRESS_STATUS, value);
     ring_wait();
   endtask
@@ -711,6 +803,7 @@
     tick(1);
     monitor_enable = 0;
     segment_open = 0;
+    edge_seen = 0;
     model.reset();
     expected_queue.delete();
     for (int t = 0; t < TRACKS; t++) begin
@@ -858,6 +951,7 @@
     trace = $test$plusargs("trace");
     random = new(seed);
     model = new();
+    model.revision = REVISION_A1;
     for (int t = 0; t < TRACKS; t++) begin
       channel[t] = new(t, seed);
       track_period[t] = 0;
@@ -877,6 +971,10 @@
       erased_track[t] = 0;
       lost_track[t] = 0;
       slips_track[t] = 0;
+      mark_cycle[t] = -1;
+      burst_dropout[t] = 0;
+      dropout_run_longest[t] = 0;
+      dropout_track_checked[t] = 0;
     end
     update_templates();
     bench_note($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns));
@@ -887,9 +985,13 @@
       "window": run_window();
       "stall": run_stall();
       "pressure": run_pressure();
-      "weak": run_weak();
+      "weak": begin
+        run_weak();
+        run_dropout();
+      end
       "resets": begin
         run_resets();
+        run_edge();
         access_reset_sweep();
       end
       "registers": run_registers();
@@ -1107,9 +1209,9 @@
 
     // Sticky status bits clear by writing 1
     reg_write(ADDRESS_STATUS, 32'h0000_0000);
-    reg_expect(ADDRESS_STATUS, 32'h0000_0021);
+    reg_expect(ADDRESS_STATUS, 32'h0000_0021 | 32'(model.status_edge) << 8);
     reg_write(ADDRESS_STATUS, 32'h0000_0001);
-    reg_expect(ADDRESS_STATUS, 32'h0000_0020);
+    reg_expect(ADDRESS_STATUS, 32'h0000_0020 | 32'(model.status_edge) << 8);
     reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDRESS_STATUS, 32'h0000_0000);
     ring_wait();
@@ -1330,7 +1432,7 @@
 
   // Zero-confidence values at every byte alignment, a byte whose one weak
   // bit has confidence 0, and other thresholds and penalties. rc_dropout
-  // toggles throughout and must change nothing.
+  // toggles between beats and must change nothing there.
   task automatic run_weak();
     bit [31:0] configs[3] = '{CONFIG_DEFAULT, 32'h0093_241C, 32'h00F0_8735};
 
@@ -1842,4 +1944,350 @@
     end
   endtask
 
+  function automatic segment_plan_t quiet_plan(int end_drift = 0);
+    segment_plan_t plan = plan_normal(end_drift, 0);
+    plan.quiet = 1;
+    return plan;
+  endfunction
+
+  // Dropout beats on every track: one beat, a beat that holds a mark, beats
+  // across a segment boundary and a burst of 16 back-to-back beats, then
+  // random dropout beats on noisy segments under a C1 stall. It follows the
+  // weak run, from a core reset.
+  task automatic run_dropout();
+    int first_data;
+    segment_plan_t plan;
+
+    watchdog_cycles = cycle + 150000;
+    ready_permille = 850;
+    core_reset(8, 0);
+    load_table_default();
+    ring_wait();
+    first_data = 64 * model.sync_blocks;
+
+    // Quiet segments at drift 0, so that the bytes to erase are known
+    for (int t = 0; t < TRACKS; t++) begin
+      plan = quiet_plan();
+      plan.dropout_bit = random.range(first_data, 880);
+      plan.dropout_beats = 1;
+      plans[t].push_back(plan);
+      plan = quiet_plan();
+      plan.dropout_bit = 0;
+      plan.dropout_beats = 1;
+      plans[t].push_back(plan);
+      plan = quiet_plan();
+      plan.dropout_bit = 64 * model.seg_blocks - 12;
+      plan.dropout_beats = 4;
+      plans[t].push_back(plan);
+      plans[t].push_back(quiet_plan());
+      limit_to_plans(t);
+      start_track(t, 72, 1 + t, 9 * t);
+    end
+    traffic_enable = 1;
+    wait_tracks_done(60000);
+    wait_output(30000);
+
+    // Each track alone at one beat per cycle, with a burst of dropout beats
+    for (int t = 0; t < TRACKS; t++)
+      track_period[t] = 0;
+    for (int t = 0; t < TRACKS; t++) begin
+      plans[t].push_back(quiet_plan());
+      limit_to_plans(t);
+      burst_dropout[t] = 1;
+      set_track(t, 1, 16);
+      wait_tracks_done(30000);
+      track_period[t] = 0;
+    end
+    wait_output(30000);
+
+    // Noisy segments with random dropout beats, and a C1 stall
+    for (int t = 0; t < TRACKS; t++) begin
+      channel[t].dropout_permille = 40;
+      for (int i = 0; i < 2; i++)
+        plans[t].push_back(plan_normal(random.range(-WINDOW, WINDOW)));
+      limit_to_plans(t);
+      set_track(t, 72, 1, 9 * t);
+    end
+    wait_until_completed(completed_total + 4, 20000);
+    stall_from = cycle + 1;
+    stall_until = stall_from + 2000;
+    wait_tracks_done(60000);
+    stop_traffic();
+    wait_output(30000);
+    check_counters();
+    check_status();
+
+    bench_note($sformatf("dropout: %0d beats, %0d during the stall, %0d segments checked bit by bit",
+                         dropout_beats_sent, dropout_beats_stalled, dropout_segments_checked));
+    for (int t = 0; t < TRACKS; t++) begin
+      if (!dropout_track_checked[t])
+        bench_error($sformatf("dropout: no quiet segment of track %0d held a dropout beat", t));
+      if (dropout_run_longest[t] < 16)
+        bench_error($sformatf("dropout: track %0d sent at most %0d dropout beats back to back", t,
+                              dropout_run_longest[t]));
+    end
+    if (dropout_mark_alone == 0)
+      bench_error("dropout: no single dropout beat held a mark with bits on both sides");
+    if (dropout_boundary == 0)
+      bench_error("dropout: no dropout beats on both sides of a mark");
+    if (dropout_beats_stalled == 0)
+      bench_error("dropout: no dropout beat during the C1 stall");
+  endtask
+
+  // One segment of track 0 up to the mark that closes it. A quiet segment
+  // follows, so that the closing mark has bits behind it.
+  task automatic edge_send(input segment_plan_t plan);
+    edge_send_record(channel[0].make_segment(plan));
+  endtask
+
+  task automatic edge_send_record(input segment_record_t record);
+    longint start = cycle;
+    channel[0].commit(record);
+    plans[0].push_back(quiet_plan());
+    mark_limit[0] = marks_sent[0] + 2;
+    track_period[0] = 9;
+    while (marks_sent[0] < mark_limit[0]) begin
+      tick(1);
+      if (cycle - start > 20000)
+        bench_error("edge: track 0 did not close its segment in 20000 cycles");
+    end
+    track_period[0] = 0;
+  endtask
+
+  task automatic edge_wait_output();
+    longint start = cycle;
+    while (pending_track[0] > 0) begin
+      tick(1);
+      if (cycle - start > 20000)
+        bench_error("edge: the segment of track 0 did not reach C1 in 20000 cycles");
+    end
+  endtask
+
+  task automatic edge_segment(input segment_plan_t plan);
+    edge_send(plan);
+    edge_wait_output();
+  endtask
+
+  // A path that is at +W for exactly one step, of the given parity: seven
+  // insertions, then an insertion and a deletion on neighbouring steps
+  // inside a known field, kept when the model decodes them so
+  function automatic segment_record_t edge_touch(int parity);
+    segment_plan_t plan;
+    segment_record_t record;
+    bit found;
+    bit bits[$];
+    int drift[$];
+    int branch[$];
+    int touches;
+    int touch_step;
+
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      int step = 306 + 2 * random.below(10) + parity;
+      plan = quiet_plan(WINDOW - 1);
+      plan.visit_drift = WINDOW;
+      plan.event_low = step - 4 * (WINDOW - 1);
+      plan.event_high = step + 1;
+      record = channel[0].make_segment(plan);
+      model.decode(record.received, record.length, found, bits, drift, branch);
+      touches = 0;
+      foreach (drift[k])
+        if (drift[k] == WINDOW) begin
+          touches++;
+          touch_step = k;
+        end
+      if (found && touches == 1 && touch_step % 2 == parity) begin
+        bench_note($sformatf("edge: path at +W only at step %0d, after %0d tries", touch_step, attempt + 1));
+        return record;
+      end
+    end
+    bench_error($sformatf("edge: no path at +W for one step of parity %0d", parity));
+    return record;
+  endfunction
+
+  // Track 0 sets EDGE, checked once the segment has left
+  task automatic edge_set();
+    edge_segment(quiet_plan(WINDOW));
+    if (!model.status_edge)
+      bench_error("edge: a segment at +W left EDGE clear in the model");
+    check_status();
+  endtask
+
+  // Background traffic that never reaches the window edge
+  task automatic edge_background();
+    drift_span = 0;
+    for (int t = 1; t < TRACKS; t++) begin
+      channel[t].pair_limit = 0;
+      auto_plans[t] = 1;
+      mark_limit[t] = -1;
+      start_track(t, 72, random.below(16), 9 * t);
+    end
+  endtask
+
+  // EDGE (bit 8 of STATUS): set at -W and at +W, kept by writes of 0, cleared
+  // by writes of 1, set in mid-path, not set one short of the edge nor by
+  // erased segments, a clear among events, a ring reset and core resets with
+  // EDGE set, and reads as early after each reset as the ring allows. It
+  // follows the resets run, from a core reset.
+  task automatic run_edge();
+    segment_plan_t plan;
+    longint latency;
+    longint clear_start;
+    int id;
+    int served = 0;
+    int refused = 0;
+    int offsets[4] = '{-5, -2, 1, 4};
+    int ring_cycle = int'(20.0 / period_ns);
+    longint earliest;
+    longint latest;
+
+    watchdog_cycles = cycle + 150000;
+    ready_permille = 900;
+    core_reset(8, 0);
+
+    // Known fields in mid-segment keep a path at the drift of the received
+    // bits there, since free bits cost nothing at any drift
+    load_table_default();
+    known_field(2, 1, 300, 31, random.word());
+    known_field(3, 1, 500, 31, random.word());
+    update_templates();
+    ring_wait();
+    check_status();
+    auto_plans[0] = 0;
+    start_track(0, 9, 3);
+    track_period[0] = 0;
+    traffic_enable = 1;
+
+    // Drift 0, then -W, writes of 0 and of 1
+    edge_segment(quiet_plan());
+    check_status();
+    edge_segment(quiet_plan(-WINDOW));
+    if (!model.status_edge)
+      bench_error("edge: a segment at -W left EDGE clear in the model");
+    check_status();
+    reg_write(ADDRESS_STATUS, 32'hFFFF_FEFF);
+    check_status();
+    reg_write(ADDRESS_STATUS, 32'h0000_0100);
+    check_status();
+
+    // +W sets it again; the first C1 beat of that segment times the clear below
+    edge_segment(quiet_plan(WINDOW));
+    latency = last_segment_first_cycle - mark_cycle[0];
+    check_status();
+    reg_write(ADDRESS_STATUS, 32'h0000_0100);
+    check_status();
+
+    // +W only in mid-path, one short of the edge, and erased segments
+    plan = quiet_plan();
+    plan.visit_drift = WINDOW;
+    plan.event_low = 200;
+    plan.event_high = 700;
+    edge_segment(plan);
+    if (!model.status_edge)
+      bench_error("edge: a path through +W in mid-segment left EDGE clear in the model");
+    check_status();
+    reg_write(ADDRESS_STATUS, 32'h0000_0100);
+    plan = quiet_plan(-WINDOW + 1);
+    edge_segment(plan);
+    edge_segment(quiet_plan(WINDOW - 1));
+    edge_segment(plan_normal(WINDOW + 1, 0));
+    edge_segment(plan_normal(-WINDOW - 1, 0));
+    if (model.status_edge)
+      bench_error("edge: a segment short of the edge or out of window set EDGE in the model");
+    check_status();
+
+    // +W at one even step and at one odd step, each in its own half of a
+    // traceback cycle
+    for (int parity = 0; parity < 2; parity++) begin
+      edge_send_record(edge_touch(parity));
+      edge_wait_output();
+      if (!model.status_edge)
+        bench_error("edge: a path at +W for one step left EDGE clear in the model");
+      check_status();
+      reg_write(ADDRESS_STATUS, 32'h0000_0100);
+    end
+
+    // A clear among events: the path is at +W from step 20 on, and the clear
+    // lands while the traceback walks it. The write completes 46 to 60
+    // ring_clk cycles after its frame starts, and the traceback takes 480
+    // cycles and ends within 20 of the segment's first C1 beat, so the frame
+    // starts between the two bounds ahead of that beat.
+    earliest = 46 * ring_cycle + 480;
+    latest = 60 * ring_cycle + 30;
+    plan = quiet_plan(WINDOW);
+    plan.event_high = 20;
+    edge_send(plan);
+    while (cycle < mark_cycle[0] + latency - (earliest + latest) / 2)
+      tick(1);
+    reg_write_only(ADDRESS_STATUS, 32'h0000_0100);
+    while (ring.flight.size() == 0)
+      tick(1);
+    clear_start = cycle;
+    edge_wait_output();
+    bench_note($sformatf("edge: the clear started %0d cycles before the segment's first C1 beat",
+                         last_segment_first_cycle - clear_start));
+    if (clear_start < last_segment_first_cycle - earliest || clear_start > last_segment_first_cycle - latest)
+      bench_error($sformatf("edge: the clear started %0d cycles before the first C1 beat, outside its traceback",
+                            last_segment_first_cycle - clear_start));
+    check_status();
+
+    // Ring reset alone in mid-traffic with EDGE set; the first frame after it reads STATUS
+    edge_background();
+    wait_until_completed(completed_total + 3, 20000);
+    ring.send(0, 0, ADDRESS_ID, 0, 2'b00, 0, 2'b01, ID_VALUE, 32'hFFFF_FFFF, id);
+    while (ring.flight.size() == 0)
+      tick(1);
+    repeat (20) @(negedge ring_clk);
+    ring.reset_pulse(5);
+    check_status();
+    if (ring.last_start != ring.earliest_start)
+      bench_error($sformatf("edge: the first frame after the ring reset started at ring cycle %0d, not %0d",
+                            ring.last_start, ring.earliest_start));
+
+    // Core resets alone in mid-traffic with EDGE set. The STATUS read ends a
+    // few ring_clk cycles before or after the reset, so it is refused or
+    // served. A served read gives EDGE as it was at its access, which may come
+    // before the reset, so bit 8 is left to the STATUS check that follows,
+    // which must find EDGE clear.
+    foreach (offsets[i]) begin
+      edge_set();
+      ring.send(0, 0, ADDRESS_STATUS, 0, 2'b00, 0, 2'b01, 0, 32'hFFFF_FEFF, id, 1);
+      while (ring.flight.size() == 0)
+        tick(1);
+      tick((46 + offsets[i]) * ring_cycle - 40);
+      core_reset_fall(i == 0);
+      if (i == 0) begin
+        for (int t = 1; t < TRACKS; t++)
+          set_track(t, 72, 1, 60 + 9 * t);
+        channel[3].add_preamble(0);
+        plan = quiet_plan();
+        plan.dropout_bit = 0;
+        plan.dropout_beats = 1;
+        plans[3].push_back(plan);
+        plans[3].push_back(quiet_plan());
+        set_track(3, 72, 1, -1);
+      end
+      tick(37);
+      core_reset_rise();
+      tick(2);
+      if (i == 0 && (first_beat_cycle != reset_rise + 2 || first_beat_track != 3 || !first_beat_dropout))
+        bench_error($sformatf("edge: the first beat went to track %0d at cycle %0d with dropout %0d, and rst_n rose at %0d",
+                              first_beat_track, first_beat_cycle, first_beat_dropout, reset_rise));
+      ring_wait();
+      if (ring.result_status[id] == 2'b10)
+        refused++;
+      else
+        served++;
+      check_status();
+    end
+    bench_note($sformatf("edge: STATUS reads around the core resets: %0d served, %0d refused", served, refused));
+    if (served == 0 || refused == 0)
+      bench_error($sformatf("edge: STATUS reads around the core reset were %0d served and %0d refused", served,
+                            refused));
+
+    stop_traffic();
+    wait_output(30000);
+    check_counters();
+    check_status();
+  endtask
+
 endmodule

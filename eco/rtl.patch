Revision A1 RTL: change A (dropout beats stored with confidence 0) and change B (EDGE, bit 8 of STATUS)
--- a/rtl/idr_ibuf.sv
+++ b/rtl/idr_ibuf.sv
@@ -18,6 +18,7 @@
   input  logic [31:0]            rc_soft,
   input  logic                   rc_mark,
   input  logic [2:0]             rc_mark_pos,
+  input  logic                   rc_dropout,
 
   input  logic [3:0]             cfg_seg_blocks,
 
@@ -72,6 +73,20 @@
     end
   end
 
+  // Dropout
+  // A dropout beat keeps its hard decisions and is stored with confidence 0,
+  // the value that the clamp keeps free for it.
+  logic [31:0] stored_soft;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      stored_soft[4*i+3] = clamped_soft[4*i+3];
+      stored_soft[4*i+2] = clamped_soft[4*i+2] && !rc_dropout;
+      stored_soft[4*i+1] = clamped_soft[4*i+1] && !rc_dropout;
+      stored_soft[4*i] = clamped_soft[4*i] && !rc_dropout;
+    end
+  end
+
   // Port register
   logic        port_valid;
   logic [2:0]  port_track;
@@ -89,7 +104,7 @@
 
   always_ff @(posedge clk) begin
     port_track <= rc_track;
-    port_soft <= clamped_soft;
+    port_soft <= stored_soft;
     port_mark <= rc_mark;
     port_mark_pos <= rc_mark_pos;
   end
--- a/rtl/idr_ring.sv
+++ b/rtl/idr_ring.sv
@@ -39,6 +39,7 @@
   input  logic        event_no_path,
   input  logic        event_lost_saturated,
   input  logic        event_length_saturated,
+  input  logic        event_edge,
   input  logic [4:0]  queue_count
 );
 
@@ -129,6 +130,7 @@
     .event_no_path          (event_no_path),
     .event_lost_saturated   (event_lost_saturated),
     .event_length_saturated (event_length_saturated),
+    .event_edge             (event_edge),
     .queue_count            (queue_count)
   );
 
--- a/rtl/idr_ring_registers.sv
+++ b/rtl/idr_ring_registers.sv
@@ -43,6 +43,7 @@
   input  logic        event_no_path,
   input  logic        event_lost_saturated,
   input  logic        event_length_saturated,
+  input  logic        event_edge,
   input  logic [4:0]  queue_count
 );
 
@@ -53,6 +54,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5449_0000 | 32'(DRIFT_MAX);
   localparam int STATUS_BITS = 6;
+  localparam int EDGE_BIT = 8;
 
   typedef enum logic [1:0] {
     CORE_IDLE,
@@ -66,6 +68,8 @@
   logic [STATUS_BITS-1:0] status;
   logic [STATUS_BITS-1:0] status_events;
   logic [STATUS_BITS-1:0] status_clear;
+  logic                   status_edge;
+  logic                   edge_clear;
   logic [4:0]             queue_fill;
   logic [31:0]            config_value;
   logic [31:0]            own_read_value;
@@ -171,12 +175,25 @@
     end
   end
 
+  // Window edge
+  // The traceback's event sets the bit directly, without the boundary
+  // register of the other bits, so that the change needs one flop.
+  assign edge_clear = own_write && reg_address == ADDRESS_STATUS && reg_write_data[EDGE_BIT];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_edge <= 1'b0;
+    end else begin
+      status_edge <= (status_edge && !edge_clear) || event_edge;
+    end
+  end
+
   // Read data
   always_comb begin
     case (reg_address)
       ADDRESS_ID: own_read_value = ID_VALUE;
       ADDRESS_CONFIG: own_read_value = config_value;
-      ADDRESS_STATUS: own_read_value = 32'(status);
+      ADDRESS_STATUS: own_read_value = 32'(status) | (32'(status_edge) << EDGE_BIT);
       ADDRESS_QUEUE: own_read_value = 32'(queue_fill);
       default: own_read_value = '0;
     endcase
--- a/rtl/idr_surv.sv
+++ b/rtl/idr_surv.sv
@@ -46,7 +46,8 @@
   output logic [1:0]                    trace_slip,
   output logic [1:0]                    trace_weak,
   output logic [1:0]                    trace_zero,
-  output logic                          trace_last
+  output logic                          trace_last,
+  output logic                          trace_edge
 );
 
   localparam int WORD_INDEX_BITS = STEP_BITS - 1;
@@ -488,6 +489,13 @@
     end
   end
 
+  // Window edge
+  // Both states of a cycle count: the odd step's, which the state register
+  // holds, and the even step's, which the odd decision selects. States 0 and
+  // 1 have drift -W, the last two +W.
+  assign trace_edge = word_valid && (trace_state[0] || trace_state[1] || trace_state[STATES-2] || trace_state[STATES-1]
+    || middle_state[0] || middle_state[1] || middle_state[STATES-2] || middle_state[STATES-1]);
+
   // Invariants
   // Checks start once the synchronized reset is known, a few cycles after power-up.
   assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid |-> pair_busy[fill_pair] && !pair_done[fill_pair]);
--- a/rtl/turmeric_idr.sv
+++ b/rtl/turmeric_idr.sv
@@ -116,6 +116,7 @@
   logic [1:0]             trace_weak;
   logic [1:0]             trace_zero;
   logic                   trace_last;
+  logic                   trace_edge;
 
   // Register bus and configuration
   logic        reg_valid;
@@ -169,6 +170,7 @@
     .rc_soft                (rc_soft),
     .rc_mark                (rc_mark),
     .rc_mark_pos            (rc_mark_pos),
+    .rc_dropout             (rc_dropout),
     .cfg_seg_blocks         (cfg_seg_blocks),
     .desc_valid             (desc_valid),
     .desc_ready             (desc_ready),
@@ -312,7 +314,8 @@
     .trace_slip        (trace_slip),
     .trace_weak        (trace_weak),
     .trace_zero        (trace_zero),
-    .trace_last        (trace_last)
+    .trace_last        (trace_last),
+    .trace_edge        (trace_edge)
   );
 
   // Realigner
@@ -381,6 +384,7 @@
     .event_no_path          (event_no_path),
     .event_lost_saturated   (event_lost_saturated),
     .event_length_saturated (event_length_saturated),
+    .event_edge             (trace_edge),
     .queue_count            (queue_count)
   );
 

--- a/rtl/bearing_prach.sv
+++ b/rtl/bearing_prach.sv
@@ -36,7 +36,7 @@
   logic rst_core_sync_n;
   logic rst_east_n;
 
-  logic [25:0] shadow_config;
+  logic [41:0] shadow_config;
   logic shadow_good;
   logic update_toggle;
   logic [55:0] status_snapshot;
@@ -47,6 +47,8 @@
   logic [12:0] cfg_code;
   logic [3:0] cfg_segments;
   logic [7:0] cfg_threshold;
+  logic [15:0] cfg_exclusions;
+  logic [15:0] exclusions;
   logic busy;
   logic [13:0] longest_sweep;
   logic strobe_ignored;
@@ -146,6 +148,7 @@
     .cfg_code        (cfg_code),
     .cfg_segments    (cfg_segments),
     .cfg_threshold   (cfg_threshold),
+    .cfg_exclusions  (cfg_exclusions),
     .busy            (busy),
     .longest_sweep   (longest_sweep),
     .search_done     (search_done),
@@ -165,12 +168,14 @@
     .cfg_enable          (cfg_enable),
     .cfg_segments        (cfg_segments),
     .cfg_threshold       (cfg_threshold),
+    .cfg_exclusions      (cfg_exclusions),
     .search_done         (search_done),
     .back_end_active     (back_end_active),
     .busy                (busy),
     .longest_sweep       (longest_sweep),
     .strobe_ignored      (strobe_ignored),
     .threshold_k         (threshold_k),
+    .exclusions          (exclusions),
     .slot_number         (slot_number),
     .store_valid         (store_valid),
     .store_phase         (store_phase),
@@ -304,6 +309,7 @@
     .sums               (sums),
     .threshold_k        (threshold_k),
     .slot_number        (slot_number),
+    .exclusions         (exclusions),
     .report_data        (report_data),
     .report_valid       (report_valid),
     .report_ready       (report_ready),
--- a/rtl/bp_back_end.sv
+++ b/rtl/bp_back_end.sv
@@ -12,6 +12,7 @@
   input  logic [1151:0] sums,
   input  logic [7:0]    threshold_k,
   input  logic [3:0]    slot_number,
+  input  logic [15:0]   exclusions,
   output logic [47:0]   report_data,
   output logic          report_valid,
   input  logic          report_ready,
@@ -134,6 +135,7 @@
     .last_segment (last_segment),
     .threshold_k  (threshold_k),
     .slot_number  (slot_number),
+    .exclusions   (exclusions),
     .report_push  (report_push),
     .report_entry (report_entry),
     .search_done  (search_done),
--- a/rtl/bp_control.sv
+++ b/rtl/bp_control.sv
@@ -5,7 +5,7 @@
   input  logic        rst_n,
   input  logic        rst_ring_sync_n,
   input  logic        test_mode,
-  input  logic [25:0] shadow_config,
+  input  logic [41:0] shadow_config,
   input  logic        shadow_good,
   input  logic        update_toggle,
   output logic [55:0] status_snapshot,
@@ -15,6 +15,7 @@
   output logic [12:0] cfg_code,
   output logic [3:0]  cfg_segments,
   output logic [7:0]  cfg_threshold,
+  output logic [15:0] cfg_exclusions,
   input  logic        busy,
   input  logic [13:0] longest_sweep,
   input  logic        search_done,
@@ -100,11 +101,13 @@
       cfg_segments  <= 4'd0;
       cfg_code      <= 13'd0;
       cfg_enable    <= 1'b0;
+      cfg_exclusions <= 16'd0;
     end else if (request && shadow_good) begin
       cfg_threshold <= shadow_config[7:0];
       cfg_segments  <= shadow_config[11:8];
       cfg_code      <= shadow_config[24:12];
       cfg_enable    <= shadow_config[25];
+      cfg_exclusions <= shadow_config[41:26];
     end
   end
 
--- a/rtl/bp_detector.sv
+++ b/rtl/bp_detector.sv
@@ -12,6 +12,7 @@
   input  logic        last_segment,
   input  logic [7:0]  threshold_k,
   input  logic [3:0]  slot_number,
+  input  logic [15:0] exclusions,
   output logic        report_push,
   output logic [47:0] report_entry,
   output logic        search_done,
@@ -51,6 +52,7 @@
   logic [18:0] threshold;
   logic [3:0]  signature;
   logic        candidate_valid;
+  (* keep *) logic signature_allowed;
   logic [28:0] candidate;
 
   // Final cells of the last segment, in sweep order
@@ -157,7 +159,9 @@
   assign threshold = product[22:4];
 
   // Report candidate for the signature in turn
+  // The exclusion term is kept as a net of its own, so that a change can join it to the comparison's old logic.
   assign signature = step[3:0];
+  assign signature_allowed = !exclusions[signature];
 
   // End of search: noise, threshold, then one signature a cycle
   always_ff @(posedge clk or negedge rst_n) begin
@@ -195,7 +199,7 @@
           end
         end
         REPORT: begin
-          candidate_valid <= {3'd0, peak_value[signature]} > threshold;
+          candidate_valid <= ({3'd0, peak_value[signature]} > threshold) && signature_allowed;
           candidate <= {signature, peak_bin[signature], peak_delay[signature], peak_value[signature]};
           if (step == 5'd15) begin
             state <= FLUSH;
--- a/rtl/bp_ring.sv
+++ b/rtl/bp_ring.sv
@@ -7,7 +7,7 @@
   input  logic        ring_si,
   input  logic        ring_update,
   output logic        ring_so,
-  output logic [25:0] shadow_config,
+  output logic [41:0] shadow_config,
   output logic        shadow_good,
   output logic        update_toggle,
   input  logic [55:0] status_snapshot,
@@ -147,7 +147,7 @@
   // ring reset has begun, so a reset must not change them while they cross.
   always_ff @(posedge clk) begin
     if (update_edge && frame_good) begin
-      shadow_config <= shift_reg[33:8];
+      shadow_config <= shift_reg[49:8];
     end
   end
 
--- a/rtl/bp_sequencer.sv
+++ b/rtl/bp_sequencer.sv
@@ -12,12 +12,14 @@
   input  logic                          cfg_enable,
   input  logic [3:0]                    cfg_segments,
   input  logic [7:0]                    cfg_threshold,
+  input  logic [15:0]                   cfg_exclusions,
   input  logic                          search_done,
   input  logic                          back_end_active,
   output logic                          busy,
   output logic [13:0]                   longest_sweep,
   output logic                          strobe_ignored,
   output logic [7:0]                    threshold_k,
+  output logic [15:0]                   exclusions,
   output logic [3:0]                    slot_number,
   output logic                          store_valid,
   output logic                          store_phase,
@@ -189,10 +191,12 @@
       last_segment <= '0;
       threshold_k <= '0;
       slot_number <= '0;
+      exclusions <= '0;
     end else begin
       last_segment <= (cfg_segments == 4'd0) ? 4'd1 : cfg_segments;
       threshold_k <= cfg_threshold;
       slot_number <= beat_user[4:1];
+      exclusions <= cfg_exclusions;
     end
   end
 

diff -ruN a/rtl/fme.sv b/rtl/fme.sv
--- a/rtl/fme.sv
+++ b/rtl/fme.sv
@@ -124,6 +124,8 @@
   logic               result_slot;
   logic [7:0]         result_tag;
   part_result_t [4:0] result;
+  logic [4:0]         result_bs;
+  logic [4:0]         result_qp;
   logic               result_accept;
 
   fme_cmd u_cmd (
@@ -382,6 +384,8 @@
     .result_slot    (result_slot),
     .result_tag     (result_tag),
     .result         (result),
+    .result_bs      (result_bs),
+    .result_qp      (result_qp),
     .result_accept  (result_accept)
   );
 
@@ -401,6 +405,8 @@
     .result_valid     (result_valid),
     .result_tag       (result_tag),
     .result           (result),
+    .result_bs        (result_bs),
+    .result_qp        (result_qp),
     .result_accept    (result_accept),
     .cmd_error_valid  (cmd_error_valid),
     .cmd_error_tag    (cmd_error_tag),
diff -ruN a/rtl/fme_cost.sv b/rtl/fme_cost.sv
--- a/rtl/fme_cost.sv
+++ b/rtl/fme_cost.sv
@@ -40,7 +40,12 @@
 
   output logic [4:0]                decided,
   output logic                      mb_done,
-  output part_result_t [4:0]        best
+  output part_result_t [4:0]        best,
+
+  // Seed source of each partition's best: a step 1 candidate, and a step 3
+  // candidate
+  output logic [4:0]                best_bs,
+  output logic [4:0]                best_qp
 );
 
   localparam int DEPTH = 4;
@@ -362,6 +367,8 @@
   logic [2:0]  vector_slots;
   logic        vector_half_done;
   logic        vector_done;
+  logic        vector_base;
+  logic        vector_quarter;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -416,6 +423,8 @@
     end
     vector_half_done <= !bases[pick_parity] && !quarter && pick_candidate == 4'd8;
     vector_done      <= lasts[pick_parity] && pick_candidate == (quarter ? 4'd7 : 4'd8);
+    vector_base      <= bases[pick_parity];
+    vector_quarter   <= quarter;
   end
 
   // Stage 3: differences to the predictors
@@ -429,6 +438,8 @@
   logic signed [16:0]  difference_y         [3];
   logic                difference_half_done;
   logic                difference_done;
+  logic                difference_base;
+  logic                difference_quarter;
 
   assign predictors = {96'd0, mvp};
 
@@ -460,6 +471,8 @@
     difference_slots     <= vector_slots;
     difference_half_done <= vector_half_done;
     difference_done      <= vector_done;
+    difference_base      <= vector_base;
+    difference_quarter   <= vector_quarter;
   end
 
   // Stage 4: code lengths
@@ -471,6 +484,8 @@
   logic [6:0]  rate_bits      [3];
   logic        rate_half_done;
   logic        rate_done;
+  logic        rate_base;
+  logic        rate_quarter;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -499,6 +514,8 @@
     rate_slots     <= difference_slots;
     rate_half_done <= difference_half_done;
     rate_done      <= difference_done;
+    rate_base      <= difference_base;
+    rate_quarter   <= difference_quarter;
   end
 
   // --------------------------------------------------------------------------
@@ -514,6 +531,8 @@
   logic [14:0] event_weight    [3];
   logic        event_half_done;
   logic        event_done;
+  logic        event_base;
+  logic        event_quarter;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -556,6 +575,8 @@
     event_slots     <= rate_slots;
     event_half_done <= rate_half_done;
     event_done      <= rate_done;
+    event_base      <= rate_base;
+    event_quarter   <= rate_quarter;
   end
 
   // --------------------------------------------------------------------------
@@ -596,13 +617,23 @@
     );
 
     part_result_t stored_best;
+    logic         stored_bs;
+    logic         stored_qp;
 
-    assign best[p] = stored_best;
+    assign best[p]    = stored_best;
+    assign best_bs[p] = stored_bs;
+    assign best_qp[p] = stored_qp;
 
+    // The seed source is stored with the best under the same gate. A step 3
+    // candidate keeps the step 1 or 2 source of the centre it refines.
     always_ff @(posedge best_clk) begin
       stored_best.mvx  <= event_vector.x;
       stored_best.mvy  <= event_vector.y;
       stored_best.cost <= candidate_cost;
+      stored_qp        <= event_quarter;
+      if (!event_quarter) begin
+        stored_bs <= event_base;
+      end
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/fme_engine.sv b/rtl/fme_engine.sv
--- a/rtl/fme_engine.sv
+++ b/rtl/fme_engine.sv
@@ -43,6 +43,8 @@
   output logic                result_slot,
   output logic [7:0]          result_tag,
   output part_result_t [4:0]  result,
+  output logic [4:0]          result_bs,
+  output logic [4:0]          result_qp,
   input  logic                result_accept
 );
 
@@ -65,6 +67,8 @@
   logic                mb_done;
   logic [4:0]          decided;
   part_result_t [4:0]  best;
+  logic [4:0]          best_bs;
+  logic [4:0]          best_qp;
   logic                rd_second;
   logic                rd_swap;
   logic [2:0]          rd_rotate;
@@ -152,6 +156,8 @@
   assign result_slot = slot_select;
   assign result_tag  = current.tag;
   assign result      = best;
+  assign result_bs   = best_bs;
+  assign result_qp   = best_qp;
 
   // --------------------------------------------------------------------------
   // Window aligner and interpolator
@@ -319,7 +325,9 @@
     .satd            (satd),
     .decided         (decided),
     .mb_done         (mb_done),
-    .best            (best)
+    .best            (best),
+    .best_bs         (best_bs),
+    .best_qp         (best_qp)
   );
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/fme_result.sv b/rtl/fme_result.sv
--- a/rtl/fme_result.sv
+++ b/rtl/fme_result.sv
@@ -23,6 +23,8 @@
   input  logic               result_valid,
   input  logic [7:0]         result_tag,
   input  part_result_t [4:0] result,
+  input  logic [4:0]         result_bs,
+  input  logic [4:0]         result_qp,
   output logic               result_accept,
 
   input  logic               cmd_error_valid,
@@ -58,6 +60,8 @@
   logic        start_result;
   logic        send_error;
   part_result_t part;
+  logic         part_bs;
+  logic         part_qp;
 
   assign error_request = {org_error_valid, win_error_valid, cmd_error_valid};
 
@@ -97,13 +101,15 @@
   // Indices 5 to 7 never occur. They read partition 4 rather than past the
   // end, so that the read has a value the equivalence check can compare.
   assign part          = part_index[2] ? result[4] : result[part_index[1:0]];
+  assign part_bs       = part_index[2] ? result_bs[4] : result_bs[{1'b0, part_index[1:0]}];
+  assign part_qp       = part_index[2] ? result_qp[4] : result_qp[{1'b0, part_index[1:0]}];
   assign result_accept = space && record_active && part_index == 3'd4;
 
   always_comb begin
     beat_push = start_result | send_error | (space & record_active);
     beat_last = send_error | result_accept;
     if (record_active)
-      beat_data = {5'd0, part_index, part.cost, part.mvy, part.mvx};
+      beat_data = {3'd0, part_qp, part_bs, part_index, part.cost, part.mvy, part.mvx};
     else if (start_result)
       beat_data = {40'd0, 8'd0, result_tag, 4'd0, REC_RESULT};
     else

diff -ruN a/rtl/fme.sv b/rtl/fme.sv
--- a/rtl/fme.sv	2026-12-26 06:38:17.618162755 +0000
+++ b/rtl/fme.sv	2026-12-26 06:38:17.830204602 +0000
@@ -88,6 +88,7 @@
   logic [1:0]  slot_ready;
   logic [1:0]  slot_org_ready;
   logic [1:0]  slot_release;
+  logic [1:0][2:0] slot_tid;
 
   logic        win_due_valid;
   logic        win_due_slot;
@@ -123,6 +124,8 @@
   logic               result_valid;
   logic               result_slot;
   logic [7:0]         result_tag;
+  logic [2:0]         result_tid;
+  logic               result_rp;
   part_result_t [4:0] result;
   logic [4:0]         result_bs;
   logic [4:0]         result_qp;
@@ -141,6 +144,7 @@
     .slot_ready       (slot_ready),
     .slot_org_ready   (slot_org_ready),
     .slot_release     (slot_release),
+    .slot_tid         (slot_tid),
     .win_due_valid    (win_due_valid),
     .win_due_slot     (win_due_slot),
     .win_due_tag      (win_due_tag),
@@ -364,6 +368,7 @@
     .slot_ready     (slot_ready),
     .slot_org_ready (slot_org_ready),
     .slot_release   (slot_release),
+    .slot_tid       (slot_tid),
     .win_rd_en      (win_rd_en),
     .win_rd_set     (win_rd_set),
     .win_rd_addr0   (win_rd_addr0),
@@ -383,6 +388,8 @@
     .result_valid   (result_valid),
     .result_slot    (result_slot),
     .result_tag     (result_tag),
+    .result_tid     (result_tid),
+    .result_rp      (result_rp),
     .result         (result),
     .result_bs      (result_bs),
     .result_qp      (result_qp),
@@ -404,6 +411,8 @@
     .res_last         (res_last),
     .result_valid     (result_valid),
     .result_tag       (result_tag),
+    .result_tid       (result_tid),
+    .result_rp        (result_rp),
     .result           (result),
     .result_bs        (result_bs),
     .result_qp        (result_qp),
diff -ruN a/rtl/fme_cmd.sv b/rtl/fme_cmd.sv
--- a/rtl/fme_cmd.sv	2026-12-26 06:38:17.618363951 +0000
+++ b/rtl/fme_cmd.sv	2026-12-26 06:38:17.829214328 +0000
@@ -28,6 +28,7 @@
   output logic [1:0]  slot_ready,
   output logic [1:0]  slot_org_ready,
   output logic [1:0]  slot_release,
+  output logic [1:0][2:0] slot_tid,
 
   output logic        win_due_valid,
   output logic        win_due_slot,
@@ -393,10 +394,13 @@
   for (genvar s = 0; s < 2; s++) begin : g_slot
     logic  slot_clk;
     slot_t contents;
+    (* keep *) logic slot_load;
+
+    assign slot_load = alloc_slot && alloc_pointer == 1'(s);
 
     fme_clock_gate u_slot_gate (
       .clk         (clk),
-      .enable      (alloc_slot && alloc_pointer == 1'(s)),
+      .enable      (slot_load),
       .test_enable (test_mode),
       .gated_clk   (slot_clk)
     );
@@ -405,6 +409,19 @@
       contents <= slot_new;
 
     assign slot_q[s] = contents;
+
+    // Temporal layer, on the core reset and the free-running clock with a
+    // hold mux, as the spare flops that hold it are
+    logic [2:0] tid;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n)
+        tid <= 3'd0;
+      else if (slot_load)
+        tid <= header_tid;
+    end
+
+    assign slot_tid[s] = tid;
   end
 
   // Load port faults on their due slot
diff -ruN a/rtl/fme_engine.sv b/rtl/fme_engine.sv
--- a/rtl/fme_engine.sv	2026-12-26 06:38:17.618463097 +0000
+++ b/rtl/fme_engine.sv	2026-12-26 06:38:17.829687834 +0000
@@ -17,6 +17,7 @@
   input  logic [1:0]          slot_ready,
   input  logic [1:0]          slot_org_ready,
   input  logic [1:0]          slot_release,
+  input  logic [1:0][2:0]     slot_tid,
 
   // Window macros
   output logic                win_rd_en,
@@ -42,6 +43,8 @@
   output logic                result_valid,
   output logic                result_slot,
   output logic [7:0]          result_tag,
+  output logic [2:0]          result_tid,
+  output logic                result_rp,
   output part_result_t [4:0]  result,
   output logic [4:0]          result_bs,
   output logic [4:0]          result_qp,
@@ -155,6 +158,15 @@
 
   assign result_slot = slot_select;
   assign result_tag  = current.tag;
+
+  // Header fields of the current slot, kept apart from the engine's logic
+  (* keep *) logic [2:0] current_tid;
+  (* keep *) logic       current_rp;
+
+  assign current_tid = slot_tid[slot_select];
+  assign current_rp  = current.rp;
+  assign result_tid  = current_tid;
+  assign result_rp   = current_rp;
   assign result      = best;
   assign result_bs   = best_bs;
   assign result_qp   = best_qp;
diff -ruN a/rtl/fme_result.sv b/rtl/fme_result.sv
--- a/rtl/fme_result.sv	2026-12-26 06:38:17.618733774 +0000
+++ b/rtl/fme_result.sv	2026-12-26 06:38:17.829889031 +0000
@@ -22,6 +22,8 @@
 
   input  logic               result_valid,
   input  logic [7:0]         result_tag,
+  input  logic [2:0]         result_tid,
+  input  logic               result_rp,
   input  part_result_t [4:0] result,
   input  logic [4:0]         result_bs,
   input  logic [4:0]         result_qp,
@@ -105,15 +107,27 @@
   assign part_qp       = part_index[2] ? result_qp[4] : result_qp[{1'b0, part_index[1:0]}];
   assign result_accept = space && record_active && part_index == 3'd4;
 
+  // The header's layer fields are ORed into bits 27:24, which the other
+  // beats of the record use and the header and error beats leave at 0.
+  logic [63:0] beat_base;
+  (* keep *) logic [3:0] layer_base;
+
   always_comb begin
     beat_push = start_result | send_error | (space & record_active);
     beat_last = send_error | result_accept;
     if (record_active)
-      beat_data = {3'd0, part_qp, part_bs, part_index, part.cost, part.mvy, part.mvx};
+      beat_base = {3'd0, part_qp, part_bs, part_index, part.cost, part.mvy, part.mvx};
     else if (start_result)
-      beat_data = {40'd0, 8'd0, result_tag, 4'd0, REC_RESULT};
+      beat_base = {40'd0, 8'd0, result_tag, 4'd0, REC_RESULT};
     else
-      beat_data = {40'd0, error_code, error_tag, 4'd0, REC_ERROR};
+      beat_base = {40'd0, error_code, error_tag, 4'd0, REC_ERROR};
+  end
+
+  assign layer_base = beat_base[27:24];
+
+  always_comb begin
+    beat_data        = beat_base;
+    beat_data[27:24] = layer_base | ({4{start_result}} & {result_rp, result_tid});
   end
 
   always_ff @(posedge clk or negedge rst_n) begin

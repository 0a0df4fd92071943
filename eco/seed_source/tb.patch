diff -ruN a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -28,8 +28,9 @@
   localparam int  HOLD_MAX      = 1500;
   localparam int  RES_BLOCK     = 400;
   localparam int  FAIL_LIMIT    = 4;
+  localparam int  SOURCE_WAIT   = 100;
 
-  localparam int  LONGEST_CHAIN = 2257;
+  localparam int  LONGEST_CHAIN = 2260;
   localparam int  EXTRA_SHIFTS  = 1000;
   localparam real CHECK_NS      = 0.1;
 
@@ -132,6 +133,7 @@
   int    hold_win_tag       = 0;
   int    block_res_tag      = 0;
   bit    scan_shift_run     = 0;
+  bit    source_run         = 0;
   int    shift_count        = 0;
   bit    setup_done         = 0;
 
@@ -214,7 +216,7 @@
   task automatic load_case(input string name);
     string dir;
 
-    dir = {"tests/cases/", name, "/"};
+    dir = {"eco/seed_source/cases/", name, "/"};
 
     // The counts are preset to all ones, so that a missing or short file
     // fails from any start state instead of running a short case.
@@ -445,14 +447,44 @@
   int total_errors      = 0;
   int first_final_cycle = 0;
   int last_final_cycle  = 0;
+  int errors_between    = 0;
 
   bit          res_pending = 0;
   logic [64:0] res_held    = 0;
 
   function automatic string part_text(input logic [64:0] beat);
-    return $sformatf("last %0d mv (%0d, %0d) cost %0d p %0d raw %h", beat[64],
+    return $sformatf("last %0d mv (%0d, %0d) cost %0d p %0d bs %0d qp %0d raw %h", beat[64],
                      $signed(beat[15:0]), $signed(beat[31:16]), beat[55:32], beat[58:56],
-                     beat[63:0]);
+                     beat[59], beat[60], beat[63:0]);
+  endfunction
+
+  // Partitions that showed bs 0, bs 1, qp 0 and qp 1
+  logic [4:0] source_seen [4] = '{default: 5'd0};
+
+  function automatic void note_source(input logic [64:0] beat, input int partition);
+    if (!$isunknown(beat[59]))
+      source_seen[beat[59] ? 1 : 0][partition] = 1'b1;
+    if (!$isunknown(beat[60]))
+      source_seen[beat[60] ? 3 : 2][partition] = 1'b1;
+  endfunction
+
+  function automatic string source_text();
+    string text;
+
+    text = "";
+    foreach (source_seen[kind]) begin
+      text = {text, $sformatf(" %s=%0d ", kind < 2 ? "bs" : "qp", kind % 2)};
+      for (int partition = 0; partition < 5; partition++)
+        text = {text, source_seen[kind][partition] ? "1" : "0"};
+    end
+    return text;
+  endfunction
+
+  function automatic bit source_complete();
+    foreach (source_seen[kind])
+      if (source_seen[kind] != 5'b11111)
+        return 1'b0;
+    return 1'b1;
   endfunction
 
   function automatic void take_error(input logic [64:0] beat);
@@ -461,6 +493,12 @@
         err_seen[i] = 1'b1;
         err_matched++;
         total_errors++;
+        if (source_run) begin
+          $display("error record tag %h code %0d after %0d result records of case %s",
+                   beat[15:8], beat[23:16], records_checked, case_name);
+          if (records_checked > 0 && res_ptr < res_count)
+            errors_between++;
+        end
         return;
       end
     end
@@ -491,6 +529,8 @@
                        case_name, record, tag, position - 1,
                        part_text(res_mem[res_ptr]), part_text(beat)));
     end
+    if (position != 0)
+      note_source(beat, position - 1);
     res_ptr++;
     at_header = beat[64];
 
@@ -577,6 +617,7 @@
   int cycle          = 0;
   int progress_cycle = 0;
   int traffic_cycle  = 0;
+  bit first_command  = 0;
 
   always @(clk_sample) begin
     cycle++;
@@ -601,8 +642,17 @@
         trigger_armed = 1'b0;
       end
 
+      if (source_run && first_command && traffic_cycle == 1)
+        $display("after the core reset: beat 0 of case %s on the command port, cmd_valid %b cmd_ready %b at clk edge %0d",
+                 case_name, cmd_valid, cmd_ready, core_edges + 1);
+
       // Input transfers
       if (cmd_valid && cmd_ready) begin
+        if (source_run && first_command) begin
+          $display("command beat %0d of case %s taken at clk edge %0d after the core reset release",
+                   cmd_idx, case_name, core_edges + 1);
+          first_command = 1'b0;
+        end
         check_trigger(0, cmd_idx);
         if (cmd_at_start(cmd_idx))
           packet_start = cmd_idx;
@@ -870,6 +920,7 @@
   function automatic void core_release();
     traffic_on     = 1'b1;
     traffic_cycle  = 0;
+    first_command  = 1'b1;
     res_ready_next = 1'b1;
     drive_core();
   endfunction
@@ -1022,6 +1073,29 @@
     end
   endtask
 
+  // One core reset inside the last MB of source_a, once its loads are in and
+  // every earlier record is out. That MB runs with s1en and qen at 0 and is
+  // refined in about 220 cycles, so the wait puts the reset near its middle.
+  // source_b is on the ports from the release.
+  task automatic source_reset();
+    logic [7:0] victim;
+    int         waited;
+
+    wait (res_ptr == res_count - 6 && err_matched == err_count &&
+          win_idx >= win_count && org_idx >= org_count);
+    victim = res_mem[res_count - 6][15:8];
+    waited = cycle;
+    repeat (SOURCE_WAIT)
+      @(clk_sample);
+    if (res_ptr != res_count - 6 || res_valid)
+      fail($sformatf("the record of MB %h began before the core reset", victim));
+    waited = cycle - waited;
+    @(posedge clk);
+    trigger_text = $sformatf(", inside MB %h, %0d cycles after its loads and the records before it",
+                             victim, waited);
+    core_reset(edge_clear_offset(RNG_CTL, period_ns), "source_b");
+  endtask
+
   // Fabric resets in mid-traffic while the core runs its case untouched.
   task automatic fabric_reset_series(input int count, input bit patterns);
     logic [3:0] pattern;
@@ -1229,6 +1303,10 @@
         scan_shift_run     = 1'b1;
         fabric_start_reset = 1'b0;
       end
+      "seed_source": begin
+        case_name  = "source_a";
+        source_run = 1'b1;
+      end
       default: ;
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -1259,6 +1337,11 @@
 
     $display("result records %0d, error records %0d, feedthrough beats %0d",
              total_records, total_errors, ft_checked);
+    $display("seed source coverage, P0 to P4:%s", source_text());
+    if (source_run && !source_complete())
+      fail("a seed source value was not seen in every partition");
+    if (source_run && errors_between == 0)
+      fail("no error record came out between two result records");
     if (release_pattern)
       $display("release beats: %0d at edge 2 dropped, %0d at edge 3 passed",
                release_dropped, release_passed);
@@ -1319,6 +1402,8 @@
       trigger_text = ", at start";
       core_reset(edge_clear_offset(RNG_CTL, period_ns), case_name);
 
+      if (source_run)
+        source_reset();
       if (core_resets > 0)
         core_reset_series(core_resets, 1'b0);
       if (both_resets > 0)

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 06:41:44.147088333 +0000
+++ b/tb/README.rst	2026-12-26 06:55:22.932393541 +0000
@@ -14,6 +14,9 @@
 ``fme_tb`` holds one instance of the block, ``dut``, and checks it at its
 ports against the reference model's cases in ``tests/cases``. It was written
 from the interface description and the function definition, without the RTL.
+The case folder is found beside the ``tb`` folder of the bench's own source
+file, so a patched copy of the sources (``build/eco2/src`` of ECO 2) runs on
+its own cases while the simulator starts in the repository root.
 Each input stream (command, window, original) has its own valid/ready
 driver, so a load may run ahead of its command. The driver holds valid, data
 and last until the beat is taken and inserts gaps only between beats.
@@ -54,9 +57,10 @@
 ========================= ====================================================
 Check                     Rule
 ========================= ====================================================
-Result records            Beats equal ``res.hex`` in order, all 65 bits
-Error records             Matched as a set against ``err.hex``, so their place
-                          among result records is free
+Result records            Beats equal ``res.hex`` in order, all 65 bits, so
+                          the header's ``tid``, ``rp`` and reserved bits too
+Error records             Matched as a set against ``err.hex``, all 65 bits, so
+                          their place among result records is free
 End of run                Nothing missing, and nothing extra in the 400 cycles
                           after the last expected beat
 Result protocol           ``res_data`` and ``res_last`` stable and
@@ -83,9 +87,11 @@
 3. Runs
 =======
 
-The twelve runs below are listed in ``design.json``, and the five runs
-after them in the extra bench of the sign-off configuration, since the
-design allows twelve runs at most. The scan shift run of section 9 is in
+The twelve runs below are listed in ``design.json``, and the six runs
+after them in the extra bench of the sign-off configuration of ECO 2
+(``signoff/fme_eco2.toml``), since the design allows twelve runs at most.
+The layers run of section 6 took the place of ``+test=mixed +seed=2``,
+which moved to the extra bench. The scan shift run of section 10 is in
 neither list. Each run takes its name from its plusargs. The last column
 names the design review finding or second review case that each run
 covers.
@@ -97,7 +103,6 @@
                                          at 1; prints the MB count and ``FIGURE cycles_per_mb``  DR-3
 +test=mixed +seed=1             mixed    Valid gaps on the three inputs and ready gaps on        None
                                          ``res_*``, with long stalls of each; reserved bits set
-+test=mixed +seed=2             mixed    The same with another seed                              None
 +test=config                    config   A configuration packet before every command, at full    DR-5, R-4
                                          rate
 +test=framing +seed=3           framing  Every framing fault followed by a good MB, throttled;   DR-6, R-2
@@ -116,12 +121,17 @@
                                 source_b enable changes between commands, an error record
                                          between results, and a core reset inside the last MB
                                          (section 5)
++test=layers                    layers_a Every ``tid`` with both ``rp`` values, the two slots     None
+                                layers_b holding different layers, error records between
+                                         results, headers held with ``res_ready`` low, and a
+                                         core reset inside a record (section 6)
 +test=reset_both +seed=4        reset_a, Six pairs of core and fabric resets, overlapping in     DR-6, DR-7
                                 reset_b  either order
 +test=reset_fabric +seed=5      reset_a  Twelve fabric resets alone under core and feedthrough   DR-7
                                          traffic; the core case must match exactly
 +test=fab_release +seed=6       reset_a  Fabric resets each followed by a beat at edge 2 only,   DR-7
                                          at edge 3 only, or at edges 1 to 4
++test=mixed +seed=2             mixed    The runs of ``mixed +seed=1`` with another seed         None
 +test=reset_core +seed=2        reset_a, The core resets of ``reset_core +seed=1`` at other      DR-6
                                 reset_b  points and phases
 +test=reset_core +seed=1        reset_a, The core resets of ``reset_core +seed=1`` from a random DR-6
@@ -141,7 +151,7 @@
 Each random-start run keeps the stimulus of the zero-start run of the same
 bench seed, so a difference between the two comes from the start state
 alone. The sign-off's bench check runs only the twelve runs of the design.
-Its coverage and mutant checks run all seventeen, and a failing extra run
+Its coverage and mutant checks run all eighteen, and a failing extra run
 fails them, but at a release they count the twelve alone.
 
 4. Reset runs
@@ -226,7 +236,67 @@
 
    seed source coverage, P0 to P4: bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
 
-6. Plusargs
+6. Temporal Layer Run
+=====================
+
+The run ``+test=layers`` plays ``layers_a`` after the usual start reset. Its
+sixteen result macroblocks carry every pair of ``tid`` and ``rp`` once, in
+an order in which each command's ``tid`` differs from those of the commands
+before and after it. The two command slots therefore always hold different
+layers, and a header that takes its fields from the other slot fails the
+beat compare. Three of every four command headers carry random reserved
+bits, with bit 19 the inverse of ``rp``. A cut command and a packet of
+type 5, both with ``tid`` 7 and ``rp`` 1 in their headers, and a macroblock
+with ``tid`` 7 and ``rp`` 1 that fails on a short window load give error
+records, which must keep bits 63:24 at 0.
+
+The run holds ``res_ready`` low across three of every four record headers,
+for 1 to 12 cycles drawn from the seed, counted from the first cycle in
+which the header is on the port. The result protocol check of section 2
+then requires the header to stay unchanged while it waits.
+
+Once the header and two partition beats of the last record of ``layers_a``
+(0xcf) have been taken, the run resets the core in the next cycle.
+``layers_b`` is on every input port from the release. Its first macroblock
+(0xd0, ``tid`` 5, ``rp`` 1) differs from the slot contents after reset, and
+the rest of the record of 0xcf must never come out.
+
+At the end the run fails unless every ``tid`` value and both ``rp`` values
+have been seen in result headers, a result header has been held with
+``res_ready`` low, and an error record has come out between two result
+records. The table gives each point of ECO 2, the runs that cover it and
+how the layers run shows it.
+
+=============================== ============================= ========================================================
+Point                           Runs                          Shown by, in the layers run
+=============================== ============================= ========================================================
+Slots alternate with different  layers; also workload, mixed, Log line ``tid changed in 18 of 18 successive result``
+``tid`` values                  config, framing, order and    ``records``
+                                seed_source, where most
+                                successive records differ
+Every ``tid`` and both ``rp``   layers, mixed, seed_source;   Log line ``tid=11111111 rp=11``
+values                          workload has ``rp`` 1 only
+Error records between results   layers, seed_source, framing  Log lines ``error record tag d8 code 1 after 1 result``
+                                                              ``records``, then tag d9 code 3 after 6 and tag da
+                                                              code 2 after 10
+``res_ready`` low across a      layers; also mixed and        Log line ``result headers held with res_ready low: 13``
+header beat                     framing, whose ready gaps
+                                fall on headers too
+Core reset in mid-record, and a layers; seed_source resets    Log lines ``inside the record of MB cf after 3 of its``
+command in the first cycle      inside a macroblock but       ``6 beats``, then ``cmd_valid 1`` at clk edge 3 and the
+after the reset                 before its record             command taken at edge 4
+=============================== ============================= ========================================================
+
+Every case run also prints the line below before its verdict. Each digit
+is 1 when a result header at ``res_*`` showed that value of ``tid`` (0 to
+7) or ``rp`` (0 and 1) in the run. Only the layers run requires every
+digit.
+
+.. code-block:: text
+
+   temporal layer coverage: tid=11111111 rp=11, tid changed in 18 of 18 successive result records
+
+7. Plusargs
 ===========
 
 The bench reads the plusargs below.
@@ -251,7 +321,7 @@
                      3,260)
 ==================== ======================================================
 
-7. Running
+8. Running
 ==========
 
 The sign-off command builds the bench with Verilator and runs every entry of
@@ -262,6 +332,14 @@
 
    signoff run signoff/fme.toml --only design,bench,coverage
 
+The bench of ECO 2 runs on the patched copy of the sources, which
+``make eco2-src`` writes to ``build/eco2/src``.
+
+.. code-block:: sh
+
+   make eco2-src
+   signoff run signoff/fme_eco2.toml --only design,bench,coverage
+
 One run can also be built by hand from the repository root, with the kit's
 functional SRAM and standard cell models, and started from the same folder.
 
@@ -291,7 +369,7 @@
 
    build/tb/obj/fme_tb +test=scan_shift +seed=1 +period_ns=40 +fab_period_ns=40
 
-8. Known Weaknesses
+9. Known Weaknesses
 ===================
 
 The mutant check of the sign-off command catches 29 of 30 mutants over all
@@ -348,8 +426,28 @@
 never start with words that differ from each other. Four seeds of the
 start state are run at sign-off, and none at a release.
 
-9. Scan Shift Run
-=================
+On the patched sources of ECO 2 the mutant check gives the same figures and
+the same two survivors, and none of the drawn mutants falls in the logic of
+the change. The fault of the sign-off of ECO 2
+(``tests/faults/eco2_tid_other_slot.patch``) and two more faults of the
+header fields were therefore made by hand on copies of the patched RTL and
+run through the twelve runs of the design. The table gives the result.
+
+=============================================== ============ ======
+Fault                                           Failing runs layers
+=============================================== ============ ======
+``tid`` taken from the slot that is not current 12 of 12     fails
+``tid`` written into both slots at every        12 of 12     fails
+allocation
+Error beats carry the current slot's ``tid``    3 of 12      fails
+and ``rp``
+=============================================== ============ ======
+
+The last fault is seen only by the runs whose error records come out while
+a slot holds a nonzero ``tid`` or ``rp`` (framing, seed_source and layers).
+
+10. Scan Shift Run
+==================
 
 The run ``+test=scan_shift`` exists to give the activity of scan shift, on
 which the sign-off's power and static drop checks are run in the shift mode
diff -ruN a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv	2026-12-26 06:41:44.147183822 +0000
+++ b/tb/fme_tb.sv	2026-12-26 06:44:00.073166470 +0000
@@ -133,6 +133,7 @@
   int    block_res_tag      = 0;
   bit    scan_shift_run     = 0;
   bit    source_run         = 0;
+  bit    layers_run         = 0;
   int    shift_count        = 0;
   bit    setup_done         = 0;
 
@@ -212,10 +213,28 @@
   int res_count = 0;
   int err_count = 0;
 
+  // Cases are read beside the bench's own source tree, so that a patched
+  // copy of the sources (an ECO's) runs on its own cases while the
+  // simulator still starts in the project's root.
+  function automatic string case_root();
+    string path;
+    int    slashes;
+
+    path    = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/")
+        slashes++;
+      if (slashes == 2)
+        return {path.substr(0, i), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   task automatic load_case(input string name);
     string dir;
 
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_root(), name, "/"};
 
     // The counts are preset to all ones, so that a missing or short file
     // fails from any start state instead of running a short case.
@@ -497,13 +516,58 @@
     return 1'b1;
   endfunction
 
+  // Header fields seen at res_*: tid values, rp values, and changes of tid
+  // from one result record to the next
+  logic [7:0] tid_seen     = 8'd0;
+  logic [1:0] rp_seen      = 2'd0;
+  int         tid_changes  = 0;
+  int         tid_records  = 0;
+  int         previous_tid = -1;
+
+  function automatic void note_layer(input logic [64:0] beat);
+    if ($isunknown(beat[27:24]))
+      return;
+    tid_seen[beat[26:24]] = 1'b1;
+    rp_seen[beat[27]]     = 1'b1;
+    if (previous_tid >= 0) begin
+      tid_records++;
+      if (int'(beat[26:24]) != previous_tid)
+        tid_changes++;
+    end
+    previous_tid = int'(beat[26:24]);
+  endfunction
+
+  function automatic string layer_text();
+    string text;
+
+    text = " tid=";
+    for (int value = 0; value < 8; value++)
+      text = {text, tid_seen[value] ? "1" : "0"};
+    text = {text, " rp="};
+    for (int value = 0; value < 2; value++)
+      text = {text, rp_seen[value] ? "1" : "0"};
+    return text;
+  endfunction
+
+  // The layers run holds res_ready low across most record headers, for a
+  // drawn number of cycles once the header is on the port.
+  int header_wait  = 0;
+  bit header_held  = 0;
+  int headers_held = 0;
+
+  function automatic void draw_header_wait();
+    header_held = 1'b0;
+    if (layers_run)
+      header_wait = pick(RNG_RES, 4) == 0 ? 0 : 1 + int'(pick(RNG_RES, 12));
+  endfunction
+
   function automatic void take_error(input logic [64:0] beat);
     for (int i = 0; i < err_count; i++) begin
       if (!err_seen[i] && err_mem[i] === beat) begin
         err_seen[i] = 1'b1;
         err_matched++;
         total_errors++;
-        if (source_run) begin
+        if (source_run || layers_run) begin
           $display("error record tag %h code %0d after %0d result records of case %s",
                    beat[15:8], beat[23:16], records_checked, case_name);
           if (records_checked > 0 && res_ptr < res_count)
@@ -541,6 +605,8 @@
     end
     if (position != 0)
       note_source(beat, position - 1);
+    else
+      note_layer(beat);
     res_ptr++;
     at_header = beat[64];
 
@@ -560,6 +626,8 @@
       take_error(beat);
     else
       take_result(beat, cycle_now);
+    if (beat[64])
+      draw_header_wait();
   endfunction
 
   task automatic start_case(input string name);
@@ -595,6 +663,7 @@
     handed_out     = 1'b0;
     engine_start   = -1;
     engine_cycles  = 0;
+    draw_header_wait();
   endtask
 
   // ==========================================================================
@@ -658,13 +727,13 @@
         trigger_armed = 1'b0;
       end
 
-      if (source_run && first_command && traffic_cycle == 1)
+      if ((source_run || layers_run) && first_command && traffic_cycle == 1)
         $display("after the core reset: beat 0 of case %s on the command port, cmd_valid %b cmd_ready %b at clk edge %0d",
                  case_name, cmd_valid, cmd_ready, core_edges + 1);
 
       // Input transfers
       if (cmd_valid && cmd_ready) begin
-        if (source_run && first_command) begin
+        if ((source_run || layers_run) && first_command) begin
           $display("command beat %0d of case %s taken at clk edge %0d after the core reset release",
                    cmd_idx, case_name, core_edges + 1);
           first_command = 1'b0;
@@ -742,6 +811,11 @@
                        res_held, res_valid, {res_last, res_data}));
       if (res_valid && $isunknown({res_last, res_data}))
         fail($sformatf("unknown res_data or res_last while valid: %h", {res_last, res_data}));
+      if (res_valid && !res_ready && at_header && !header_held) begin
+        header_held = 1'b1;
+        if (res_data[3:0] != REC_ERROR)
+          headers_held++;
+      end
 
       // Engine time of each MB
       if (handed_out && win_loads > records_checked && org_loads > records_checked) begin
@@ -778,6 +852,10 @@
       if (res_block > 0) begin
         res_block--;
         res_ready_next = 1'b0;
+      end else if (layers_run && at_header && header_wait > 0) begin
+        if (res_valid && !res_ready)
+          header_wait--;
+        res_ready_next = header_wait == 0;
       end else if (!throttle) begin
         res_ready_next = 1'b1;
       end else if (res_stall > 0) begin
@@ -1132,6 +1210,23 @@
     core_reset(edge_clear_offset(RNG_CTL, period_ns), "source_b");
   endtask
 
+  // One core reset inside the record of the last MB of layers_a, once its
+  // header and two partition beats have been taken. layers_b is on the ports
+  // from the release.
+  task automatic layers_reset();
+    logic [7:0] victim;
+
+    wait (res_ptr == res_count - 3);
+    victim = res_mem[res_count - 6][15:8];
+    if (err_matched != err_count)
+      fail($sformatf("%0d of %0d error records of case %s before the reset",
+                     err_matched, err_count, case_name));
+    @(posedge clk);
+    trigger_text = $sformatf(", inside the record of MB %h after %0d of its 6 beats",
+                             victim, res_ptr % 6);
+    core_reset(edge_clear_offset(RNG_CTL, period_ns), "layers_b");
+  endtask
+
   // Fabric resets in mid-traffic while the core runs its case untouched.
   task automatic fabric_reset_series(input int count, input bit patterns);
     logic [3:0] pattern;
@@ -1343,6 +1438,10 @@
         case_name  = "source_a";
         source_run = 1'b1;
       end
+      "layers": begin
+        case_name  = "layers_a";
+        layers_run = 1'b1;
+      end
       default: ;
     endcase
     void'($value$plusargs("case=%s", case_name));
@@ -1350,8 +1449,8 @@
       throttle = 1'b1;
 
     fab_offset_ns = edge_clear_offset(RNG_CTL, fab_period_ns);
-    $display("fme_tb: test %s, case %s, seed %0d, clk %0.3f ns, fab_clk %0.1f ns from %0.3f ns",
-             test_name, case_name, seed, period_ns, fab_period_ns, fab_offset_ns);
+    $display("fme_tb: test %s, case %s in %s, seed %0d, clk %0.3f ns, fab_clk %0.1f ns from %0.3f ns",
+             test_name, case_name, case_root(), seed, period_ns, fab_period_ns, fab_offset_ns);
   endtask
 
   task automatic finish_run();
@@ -1374,10 +1473,18 @@
     $display("result records %0d, error records %0d, feedthrough beats %0d",
              total_records, total_errors, ft_checked);
     $display("seed source coverage, P0 to P4:%s", source_text());
+    $display("temporal layer coverage:%s, tid changed in %0d of %0d successive result records",
+             layer_text(), tid_changes, tid_records);
     if (source_run && !source_complete())
       fail("a seed source value was not seen in every partition");
-    if (source_run && errors_between == 0)
+    if ((source_run || layers_run) && errors_between == 0)
       fail("no error record came out between two result records");
+    if (layers_run && (tid_seen != 8'hff || rp_seen != 2'b11))
+      fail($sformatf("a tid or rp value was not seen in a result header:%s", layer_text()));
+    if (layers_run)
+      $display("result headers held with res_ready low: %0d", headers_held);
+    if (layers_run && headers_held == 0)
+      fail("no result header was held with res_ready low");
     if (release_pattern)
       $display("release beats: %0d at edge 2 dropped, %0d at edge 3 passed",
                release_dropped, release_passed);
@@ -1440,6 +1547,8 @@
 
       if (source_run)
         source_reset();
+      if (layers_run)
+        layers_reset();
       if (core_resets > 0)
         core_reset_series(core_resets, 1'b0);
       if (both_resets > 0)

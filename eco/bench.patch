diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 14:20:00.627936378 +0000
+++ b/tb/README.rst	2026-12-25 15:10:23.394338601 +0000
@@ -11,9 +11,10 @@
 ===========
 
 ``zaniah_tb`` drives the block ``zaniah`` from the case files in
-``tests/cases`` and checks every output beat, register read and handshake
-against them bit-exactly. ``clk`` takes its period from ``+period_ns`` and
-``lite_clk`` toggles on every rising edge of ``clk``, so both rise together.
+``tests/cases``, or in the folder that ``+cases`` names, and checks every
+output beat, register read and handshake against them bit-exactly. ``clk``
+takes its period from ``+period_ns`` and ``lite_clk`` toggles on every rising
+edge of ``clk``, so both rise together.
 Every input changes on a falling edge of ``clk``, and the values that a rising
 edge acts on are sampled just before it. Each run starts with 20 cycles in
 which outputs may be unknown, then applies both resets at their minimum
@@ -37,7 +38,8 @@
 Core reset                ``s_axis_tready`` and ``m_axis_tvalid`` low while
                           ``rst_n`` is low
 Counters                  ``REPORT_COUNT`` and ``DROP_COUNT`` equal the
-                          reports and framing drops seen since ``rst_n``
+                          reports and framing drops seen since ``rst_n``,
+                          ``DROP_COUNT`` held at 65,535
 Latencies                 ``CANCEL_LATENCY`` and ``DECISION_LATENCY`` read
                           the model's values when a case ends, and at most
                           30 and 10 after every case
@@ -79,14 +81,18 @@
                             first-cycle accesses, count changes against  interface 5.2, 5.4,     ``lite_rst_n``, no interrupt invented or lost,
                             reset edges in both ``clk`` phases, APPLY    DR-3, DR-4, DR-5        APPLY kept by ``rst_n``, no response to an
                             against both resets                                                  APPLY that ``lite_rst_n`` drops
+``+test=drop_count``        131,096 framing drops in two climbs to       interface 5.3, 5.4,     ``DROP_COUNT`` held at 65,535,
+                            65,535, drops and reads at the top, a        specification 6.2       ``BUNDLE_DROPPED`` and ``irq`` on every drop,
+                            report, both resets at the top                                       no event from either reset
 =========================== ============================================ ======================= ==============================================
 
 Every run prints ``FIGURE cancel_latency_cycles``, ``FIGURE
 decision_latency_cycles`` and ``FIGURE cycles``. The last line is
 ``BENCH PASS`` only when every check passed.
 
-The seven runs simulated for 1.3 s and 2.4 s together in two sign-off
-Verilator runs of the bench of commit fdd5781, against a budget of 40 s.
+The eight runs simulated for 3.1 s together in a sign-off Verilator run on
+the RTL of release 1.2, 1.1 s of it in the 201,021 cycles of the drop_count
+run, against a budget of 40 s.
 ``runs.txt`` may hold at most twelve runs.
 
 3 Reset tests
@@ -135,7 +141,54 @@
 every staged register must read its default, and ``staged_unapplied`` must
 give reports of the applied defaults.
 
-4 Running
+4 Drop count tests
+==================
+
+The drop_count run takes ``DROP_COUNT`` to 65,535 twice. A climb drops
+bundles back to back, each pair by a beat that opens a bundle and a start
+beat with ``tlast``, which drops the open bundle and itself in three cycles.
+A single drop is a start beat with ``tlast``. Before each event the bench
+clears ``IRQ_STATUS`` and reads it back as 0, and every read of
+``IRQ_STATUS`` is followed by a check of ``irq`` against ``IRQ_ENABLE``.
+
+The following table gives the steps in their order.
+
+========================================= =====================================
+Step                                      Expected
+========================================= =====================================
+65,518 drops                              ``DROP_COUNT`` 65,518,
+                                          ``REPORT_COUNT`` 0
+16 reads, each with a single drop offered the count before or after the drop,
+0 to 15 cycles after the read             changing once over the offsets,
+                                          ``BUNDLE_DROPPED`` after every drop
+drop at 65,534                            ``DROP_COUNT`` 65,535,
+                                          ``BUNDLE_DROPPED`` set
+one drop, then two drops, at 65,535 from  ``DROP_COUNT`` 65,535,
+each ``lite_clk`` phase                   ``BUNDLE_DROPPED`` set each time
+16 reads against drops as above           65,535 in every read,
+                                          ``BUNDLE_DROPPED`` after every drop
+``single_port`` without its reads         bit-exact, ``REPORT_COUNT`` 1,
+                                          ``DROP_COUNT`` 65,535, only
+                                          ``REPORT_DONE`` set
+``lite_rst_n``                            no bit set, ``DROP_COUNT`` 65,535
+drop in the first two cycles after        ``BUNDLE_DROPPED`` set,
+``lite_rst_n``, in both ``clk`` phases    ``DROP_COUNT`` 65,535
+``rst_n`` at 65,535                       no bit set, ``irq`` low, both
+                                          counts 0
+first drop after ``rst_n``                ``DROP_COUNT`` 1, ``BUNDLE_DROPPED``
+                                          set
+65,533 drops, then two drops at 65,534    ``DROP_COUNT`` 65,535,
+                                          ``BUNDLE_DROPPED`` set
+``rst_n`` at 65,535 in the other ``clk``  as for the first ``rst_n``
+phase
+========================================= =====================================
+
+The two drops of one start beat reach the counter in consecutive ``clk``
+cycles, so one of the two phases places both inside one ``lite_clk`` period.
+The two drops at 65,534 also check that the count stops in the cycle after
+it reaches 65,535.
+
+5 Running
 =========
 
 Verilator builds and runs the testbench from the project's root:
@@ -146,10 +199,11 @@
        -Mdir build/tb/obj tb/zaniah_tb.sv rtl/*.v sim/*.v
    build/tb/obj/Vzaniah_tb +test=workload +period_ns=0.888889
 
-The simulator of ``tools/`` compiles and runs the same files in four states,
-with the same plusargs.
+``+cases=FOLDER`` reads the case files from another folder, such as a patched
+copy of the sources. The simulator of ``tools/`` compiles and runs the same
+files in four states, with the same plusargs.
 
-5 Known weaknesses
+6 Known weaknesses
 ==================
 
 The mutant check draws with seed 1. Sign-off run S2 left six survivors. In
@@ -215,3 +269,13 @@
 visible at the ports. Whether ``m_axis_tready`` held low spans the next
 bundle's first decision is likewise not observable, so the report-stall case
 rests on bit-exact reports.
+
+The drop_count run does not reach the wrap of ``REPORT_COUNT``. Every report
+needs at least 384 cycles, 192 for its beats and 192 for its load pass, so
+65,536 reports would take more than 25 million cycles. The run checks instead
+that ``REPORT_COUNT`` stays 0 through the drops, counts the report made at
+65,535 and returns to 0 with ``rst_n``.
+
+A drop inside ``lite_rst_n`` while ``DROP_COUNT`` stands at 65,535 is not
+checked, because the specification gives its rule for events inside a reset
+for a count that changes.
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-25 14:20:00.628050752 +0000
+++ b/tb/runs.txt	2026-12-25 15:05:03.410329626 +0000
@@ -5,3 +5,4 @@
 +test=review
 +test=config
 +test=resets
++test=drop_count
diff -ru a/tb/zaniah_tb.sv b/tb/zaniah_tb.sv
--- a/tb/zaniah_tb.sv	2026-12-25 14:20:00.628263040 +0000
+++ b/tb/zaniah_tb.sv	2026-12-25 15:10:29.445342864 +0000
@@ -18,6 +18,7 @@
   localparam int QUIET_CYCLES   = 64;
   localparam int STALL_CYCLES   = 2500;
   localparam int MAX_ERRORS     = 8;
+  localparam int DROP_LIMIT     = 65535;
 
   localparam logic [3:0] REC_END    = 4'h0;
   localparam logic [3:0] REC_WRITE  = 4'h1;
@@ -41,6 +42,9 @@
   localparam logic [7:0] REG_REPORT_COUNT = 8'h4C;
   localparam logic [7:0] REG_DROP_COUNT   = 8'h50;
 
+  localparam logic [1:0] REPORT_DONE    = 2'b01;
+  localparam logic [1:0] BUNDLE_DROPPED = 2'b10;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -139,6 +143,7 @@
   // Run state
   // =========================================================================
   string        test_name      = "cases";
+  string        cases_folder   = "tests/cases";
   int           seed           = 1;
   real          period_ns      = 0.888889;
   longint       cycle          = 0;
@@ -304,7 +309,7 @@
     int    accesses;
     for (int i = 0; i < case_filled; i++)
       records[i] = {REC_EMPTY, 132'h0};
-    path = {"tests/cases/", name, ".hex"};
+    path = {cases_folder, "/", name, ".hex"};
     $readmemh(path, records);
     case_name   = name;
     case_end    = -1;
@@ -475,17 +480,25 @@
   // complete bundle no beat may be accepted for 192 cycles, because the load
   // pass copies one element per cycle and tready stays low until it ends.
   int           drop_count      = 0;
+  longint       drops_seen      = 0;
   bit           ingress_open    = 1'b0;
   bit           ingress_wait_occasion = 1'b1;
   int           ingress_beat    = 0;
   longint       bundle_done     = -1000000;
   int           bundles_done    = 0;
 
+  // DROP_COUNT stops at its top value
+  function automatic void count_drop();
+    drops_seen = drops_seen + 1;
+    if (drop_count < DROP_LIMIT)
+      drop_count = drop_count + 1;
+  endfunction
+
   function automatic void ingress_start(input logic last);
     ingress_open = 1'b1;
     ingress_beat = 1;
     if (last) begin
-      drop_count   = drop_count + 1;
+      count_drop();
       ingress_open = 1'b0;
     end
   endfunction
@@ -502,7 +515,7 @@
         end
       end else if (e_s_user[0]) begin
         if (ingress_open)
-          drop_count = drop_count + 1;
+          count_drop();
         ingress_start(e_s_last);
       end else if (ingress_open) begin
         if (ingress_beat == BUNDLE_BEATS - 1) begin
@@ -511,11 +524,11 @@
             bundle_done  = cycle;
             bundles_done = bundles_done + 1;
           end else begin
-            drop_count = drop_count + 1;
+            count_drop();
           end
         end else if (e_s_last) begin
           ingress_open = 1'b0;
-          drop_count   = drop_count + 1;
+          count_drop();
         end else begin
           ingress_beat = ingress_beat + 1;
         end
@@ -744,7 +757,7 @@
   // =========================================================================
   function automatic logic [31:0] reg_default(input logic [7:0] address);
     case (address)
-      8'h00:   return 32'h5A530100;
+      8'h00:   return 32'h5A530101;
       8'h14:   return 32'h00100000;
       8'h1C:   return 32'h00000006;
       8'h20:   return 32'h00660066;
@@ -1581,11 +1594,185 @@
   endtask
 
   // =========================================================================
+  // Test: drop count at its top value
+  // =========================================================================
+  function automatic logic [1:0] start_user();
+    return ingress_wait_occasion ? 2'b11 : 2'b01;
+  endfunction
+
+  task automatic drop_beat(input logic last, input longint limit);
+    s_axis_tdata  = filler(int'(last));
+    s_axis_tuser  = start_user();
+    s_axis_tlast  = last;
+    s_axis_tvalid = 1'b1;
+    do @(negedge clk); while (!e_s_fire && cycle < limit);
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  // Drops bundles back to back until the count reaches target. An opening
+  // beat and a start beat with tlast drop two bundles in three cycles.
+  task automatic fill_drops(input int target);
+    longint limit;
+    limit = cycle + 2 * (target - drop_count) + 64;
+    while (drop_count < target) begin
+      if (target - drop_count > 1)
+        drop_beat(1'b0, limit);
+      drop_beat(1'b1, limit);
+      if (cycle >= limit) begin
+        fail($sformatf("drops stalled at %0d of %0d", drop_count, target));
+        end_run();
+      end
+    end
+    cycles(8);
+    reg_check(REG_DROP_COUNT, target, "after a run of drops");
+  endtask
+
+  task automatic clear_status(input logic [1:0] enable);
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    expect_status(2'b00, enable, "after clearing");
+  endtask
+
+  // One drop, or two from an interrupting start beat with tlast, offered
+  // from either phase of lite_clk. IRQ_ENABLE must be BUNDLE_DROPPED.
+  task automatic drop_event(input int drops, input int phase, input string what);
+    longint seen;
+    clear_status(BUNDLE_DROPPED);
+    seen = drops_seen;
+    if (phase == 0) before_lite_edge(); else lite_sync();
+    if (drops == 2)
+      offer_now(start_user(), 1'b0);
+    offer_now(start_user(), 1'b1);
+    if (drops_seen - seen != drops)
+      fail($sformatf("%0d drops made for %0d %s", drops_seen - seen, drops, what));
+    cycles(8);
+    expect_status(BUNDLE_DROPPED, BUNDLE_DROPPED, $sformatf("%s, phase %0d", what, phase));
+    reg_check(REG_DROP_COUNT, drop_count, $sformatf("%s, phase %0d", what, phase));
+  endtask
+
+  // Reads of DROP_COUNT against a drop offered 0 to 15 cycles after the
+  // read. Each read returns the count from before or after its drop, the
+  // later value for early drops and the earlier one for late drops.
+  task automatic reads_against_drops(input string what);
+    logic [31:0] data;
+    int          previous, current;
+    int          newer, older;
+    newer = 0;
+    older = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      clear_status(BUNDLE_DROPPED);
+      previous = drop_count;
+      lite_sync();
+      fork
+        reg_read(REG_DROP_COUNT, data);
+        begin
+          cycles(offset);
+          offer_now(start_user(), 1'b1);
+        end
+      join
+      current = drop_count;
+      if (previous != current && data == previous) begin
+        older = older + 1;
+      end else if (data == current) begin
+        newer = newer + 1;
+        if (older > 0)
+          fail($sformatf("DROP_COUNT read %0d after an earlier read had missed its drop", data));
+      end else begin
+        fail($sformatf("DROP_COUNT read %0d against a drop from %0d to %0d %s", data, previous, current, what));
+      end
+      cycles(8);
+      expect_status(BUNDLE_DROPPED, BUNDLE_DROPPED, $sformatf("after a read against a drop %s", what));
+    end
+    reg_check(REG_DROP_COUNT, drop_count, what);
+    $display("DROP_COUNT reads against drops %s: %0d with the drop, %0d without", what, newer, older);
+    if (drop_count < DROP_LIMIT && (newer == 0 || older == 0))
+      fail($sformatf("reads against drops %s never met the change of count", what));
+  endtask
+
+  task automatic report_at_top();
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    clear_status(2'b11);
+    run_case("single_port", 1'b1);
+    expect_status(REPORT_DONE, 2'b11, "after a report with DROP_COUNT at 65535");
+  endtask
+
+  task automatic lite_reset_at_top(input int phase);
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    clear_status(2'b11);
+    lite_reset();
+    irq_must_be_low = 1'b1;
+    cycles(24);
+    expect_status(2'b00, 2'b00, "after lite_rst_n with DROP_COUNT at 65535");
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    cycles(24);
+    irq_must_be_low = 1'b0;
+    expect_status(2'b00, 2'b11, "after lite_rst_n, interrupts enabled again");
+    reg_check(REG_DROP_COUNT, DROP_LIMIT, "after lite_rst_n");
+
+    // A drop just after lite_rst_n
+    lite_reset();
+    if (phase == 1)
+      @(negedge clk);
+    offer_now(start_user(), 1'b1);
+    cycles(24);
+    expect_status(BUNDLE_DROPPED, 2'b00, $sformatf("after a drop at 65535 just after lite_rst_n, phase %0d", phase));
+    reg_write(REG_IRQ_ENABLE, {30'd0, BUNDLE_DROPPED});
+    expect_status(BUNDLE_DROPPED, BUNDLE_DROPPED, "with BUNDLE_DROPPED enabled");
+    reg_check(REG_DROP_COUNT, DROP_LIMIT, "after a drop just after lite_rst_n");
+  endtask
+
+  task automatic core_reset_at_top(input int phase);
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    clear_status(2'b11);
+    irq_must_be_low = 1'b1;
+    if (phase == 0) before_lite_edge(); else lite_sync();
+    core_reset();
+    cycles(24);
+    irq_must_be_low = 1'b0;
+    expect_status(2'b00, 2'b11, $sformatf("after rst_n cleared DROP_COUNT at 65535, phase %0d", phase));
+    reg_check(REG_DROP_COUNT, 32'h0, "after rst_n at 65535");
+    reg_check(REG_REPORT_COUNT, 32'h0, "after rst_n at 65535");
+    reg_write(REG_IRQ_ENABLE, {30'd0, BUNDLE_DROPPED});
+    drop_event(1, phase, "on the first drop after rst_n");
+  endtask
+
+  task automatic test_drop_count();
+    start_up();
+    reg_write(REG_IRQ_ENABLE, {30'd0, BUNDLE_DROPPED});
+
+    // First climb, its last 17 drops one at a time
+    fill_drops(DROP_LIMIT - 17);
+    reg_check(REG_REPORT_COUNT, 32'h0, "after drops alone");
+    reads_against_drops("below 65535");
+    reg_check(REG_DROP_COUNT, DROP_LIMIT - 1);
+    drop_event(1, 0, "on the drop that reaches 65535");
+    reg_check(REG_DROP_COUNT, DROP_LIMIT);
+
+    // Further drops at the top
+    for (int phase = 0; phase < 2; phase++) begin
+      drop_event(1, phase, "on a drop at 65535");
+      drop_event(2, phase, "on two drops at 65535");
+    end
+    reads_against_drops("at 65535");
+    report_at_top();
+    for (int phase = 0; phase < 2; phase++)
+      lite_reset_at_top(phase);
+    core_reset_at_top(0);
+
+    // Second climb, its last step by two drops
+    fill_drops(DROP_LIMIT - 1);
+    drop_event(2, 1, "on two drops from 65534");
+    reg_check(REG_DROP_COUNT, DROP_LIMIT);
+    core_reset_at_top(1);
+    $display("drops made: %0d", drops_seen);
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_folder));
     random_stream = 32'h9E3779B9 ^ (seed * 32'h01000193);
     random_output = 32'h7F4A7C15 ^ (seed * 32'h00010DCD);
     random_lite   = 32'h94D049BB ^ (seed * 32'h000B5297);
@@ -1598,6 +1785,7 @@
       "review":       test_review();
       "config":       test_config();
       "resets":       test_resets();
+      "drop_count":   test_drop_count();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(8);

diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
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
@@ -79,6 +81,11 @@
                             first-cycle accesses, count changes against  interface 5.2, 5.4,     ``lite_rst_n``, no interrupt invented or lost,
                             reset edges in both ``clk`` phases, APPLY    DR-3, DR-4, DR-5        APPLY kept by ``rst_n``, no response to an
                             against both resets                                                  APPLY that ``lite_rst_n`` drops
+``+test=drop_count``        655,413 framing drops in ten climbs to       interface 5.3, 5.4,     ``DROP_COUNT`` held at 65,535,
+                            65,535, drops and reads at the top, event    specification 6.2,      ``BUNDLE_DROPPED`` and ``irq`` on every drop,
+                            edges, clears and ``rst_n`` against drops    ER-6, ER-7, ER-8        ``irq`` at the edges of release 1.1, no event
+                            below and at the top, a report, both resets                          from either reset
+                            at the top
 =========================== ============================================ ======================= ==============================================
 
 The cases, review, config and resets runs end with the directed checks of
@@ -111,9 +118,10 @@
 decision_latency_cycles`` and ``FIGURE cycles``. The last line is
 ``BENCH PASS`` only when every check passed.
 
-The seven runs simulated for 1.3 s together in the sign-off's Verilator
-run of the bench (run T2), against a budget of 40 s. ``runs.txt`` may hold
-at most twelve runs.
+The eight runs simulated for 5.9 s together in the sign-off's Verilator run
+of the bench on the RTL of release 1.2 (run T2), 4.5 s of it in the 990,877
+cycles of the drop_count run, against a budget of 40 s for each run.
+``runs.txt`` may hold at most twelve runs.
 
 3 Reset tests
 =============
@@ -161,7 +169,130 @@
 every staged register must read its default, and ``staged_unapplied`` must
 give reports of the applied defaults.
 
-4 Running
+4 Drop count tests
+==================
+
+The drop_count run takes ``DROP_COUNT`` to 65,535 ten times. A climb drops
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
+one drop, then two drops, below 65,535    ``BUNDLE_DROPPED`` set, ``irq`` at
+from each ``lite_clk`` phase              the edge of section 4.1
+clears against a drop's event below       as section 4.2
+65,535, from each phase
+drop 0 to 3 cycles before ``rst_n``,      as section 4.3, ``DROP_COUNT`` 0
+from each phase
+65,518 drops                              ``DROP_COUNT`` 65,518,
+                                          ``REPORT_COUNT`` 0
+16 reads, each with a single drop offered the count before or after the drop,
+0 to 15 cycles after the read             changing once over the offsets,
+                                          ``BUNDLE_DROPPED`` after every drop
+drop at 65,534                            ``DROP_COUNT`` 65,535,
+                                          ``BUNDLE_DROPPED`` set
+one drop, then two drops, at 65,535 from  ``DROP_COUNT`` 65,535,
+each ``lite_clk`` phase                   ``BUNDLE_DROPPED`` set each time
+clears against a drop's event at 65,535   as section 4.2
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
+eight climbs to 65,535, each ending in a  as section 4.3, ``DROP_COUNT`` 0
+drop 0 to 3 cycles before ``rst_n``
+========================================= =====================================
+
+The two drops of one start beat reach the counter in consecutive ``clk``
+cycles, so one of the two phases places both inside one ``lite_clk`` period.
+The two drops at 65,534 also check that the count stops in the cycle after
+it reaches 65,535.
+
+4.1 Event edges
+---------------
+
+With ``BUNDLE_DROPPED`` enabled, ``irq`` rises at the ``lite_clk`` edge that
+sets the bit. Every drop made after a clear, the reads against drops
+included, is checked for that edge, counted in ``clk`` cycles from the edge
+that takes the drop's tlast beat. The offsets were measured on release 1.1
+with the count below 65,535, and the interface asks for the same edge at
+65,535. They are given in the following table.
+
+==================================== ==================
+Beat with tlast taken                ``irq`` rises
+==================================== ==================
+at a ``lite_clk`` edge (phase 0)     4 cycles later
+between two ``lite_clk`` edges       3 cycles later
+(phase 1)
+==================================== ==================
+
+Two drops from one start beat give the edge of their first drop. The first
+edge measured for each phase and number of drops is kept, once below 65,535
+and once at it, and the run ends by comparing the two. It fails when they
+differ or when either was never measured.
+
+4.2 Clears against events
+-------------------------
+
+In release 1.1 a W1C write acts at the ``lite_clk`` edge after its
+handshake, and the clears are planned on that. The bench measures the handshake delay of a write offered from one phase, offers the
+clear of ``BUNDLE_DROPPED`` from the same phase, and places a single drop so
+that the clear acts one ``lite_clk`` edge before the drop's event, at it, or
+one or two edges after it. ``irq`` is compared at every ``clk`` edge of the
+window, and ``IRQ_STATUS`` is read at its end. Each placement is made from
+both phases, below 65,535 and at it, with the results in the following
+table.
+
+==================================== =========================================
+Clear acts                           Expected
+==================================== =========================================
+one edge before the event            bit set at the event and kept
+at the event's edge                  bit set, because the event wins
+one or two edges after the event     bit set at the event, cleared by the
+                                     write and not set again
+==================================== =========================================
+
+4.3 Drops against rst_n
+-----------------------
+
+A single drop is placed so that its tlast beat is taken 0 to 3 ``clk``
+cycles before the edge that samples ``rst_n`` low. Each placement is made
+from both phases, once below 65,535 and once after a climb to 65,535.
+``BUNDLE_DROPPED`` and ``irq`` must equal those of release 1.1 below
+65,535, which the following table gives, and ``DROP_COUNT`` reads 0
+afterwards.
+
+============== ============ ==========================================
+Cycles before  Phase 0      Phase 1
+============== ============ ==========================================
+0, 1, 2        no bit       no bit
+3              no bit       bit set, ``irq`` 3 cycles after the beat
+============== ============ ==========================================
+
+Drops at 0 and 1 cycles never reach the counter. At 2 cycles the count
+moves at the edge that samples ``rst_n`` low, and at 3 cycles in phase 0 at
+the ``lite_clk`` edge one cycle before it. In both cases the ``lite_clk``
+edge that would see the drop already sees the core in reset (Zaniah-SIC
+Specification, section 6.2).
+
+5 Running
 =========
 
 Verilator builds and runs the testbench from the project's root:
@@ -172,10 +303,11 @@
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
@@ -347,3 +479,18 @@
 copied when the beat is accepted (Zaniah-SIC Interface, section 5.2). No
 check tests that window, and ``occasion_against_lite_reset`` is placed so
 that it does not depend on it.
+The drop_count run does not reach the wrap of ``REPORT_COUNT``. Every report
+needs at least 384 cycles, 192 for its beats and 192 for its load pass, so
+65,536 reports would take more than 25 million cycles. The run checks instead
+that ``REPORT_COUNT`` stays 0 through the drops, counts the report made at
+65,535 and returns to 0 with ``rst_n``.
+
+A drop inside ``lite_rst_n`` while ``DROP_COUNT`` stands at 65,535 is not
+checked, because the specification gives its rule for events inside a reset
+for a count that changes.
+
+The interface gives no latency from a beat to ``DROP_COUNT`` or to the
+interrupt, so the event edges of section 4.1 tie the bench to the latency of
+release 1.1. A design that changes it needs new offsets. The clears and the
+drops against ``rst_n`` use single drops, so a clear or a reset against the
+second count of two drops from one start beat is not checked.
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,3 +5,4 @@
 +test=review
 +test=config
 +test=resets
++test=drop_count
diff -ru a/tb/zaniah_tb.sv b/tb/zaniah_tb.sv
--- a/tb/zaniah_tb.sv
+++ b/tb/zaniah_tb.sv
@@ -18,6 +18,7 @@
   localparam int QUIET_CYCLES   = 64;
   localparam int STALL_CYCLES   = 2500;
   localparam int MAX_ERRORS     = 8;
+  localparam int DROP_LIMIT     = 65535;
 
   localparam logic [3:0] REC_END    = 4'h0;
   localparam logic [3:0] REC_WRITE  = 4'h1;
@@ -44,6 +45,9 @@
   localparam logic [7:0] REG_REPORT_COUNT = 8'h4C;
   localparam logic [7:0] REG_DROP_COUNT   = 8'h50;
 
+  localparam logic [1:0] REPORT_DONE    = 2'b01;
+  localparam logic [1:0] BUNDLE_DROPPED = 2'b10;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -142,6 +146,7 @@
   // Run state
   // =========================================================================
   string        test_name      = "cases";
+  string        cases_folder   = "tests/cases";
   int           seed           = 1;
   real          period_ns      = 0.888889;
   longint       cycle          = 0;
@@ -307,7 +312,7 @@
     int    accesses;
     for (int i = 0; i < case_filled; i++)
       records[i] = {REC_EMPTY, 132'h0};
-    path = {"tests/cases/", name, ".hex"};
+    path = {cases_folder, "/", name, ".hex"};
     $readmemh(path, records);
     case_name   = name;
     case_end    = -1;
@@ -478,17 +483,25 @@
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
@@ -505,7 +518,7 @@
         end
       end else if (e_s_user[0]) begin
         if (ingress_open)
-          drop_count = drop_count + 1;
+          count_drop();
         ingress_start(e_s_last);
       end else if (ingress_open) begin
         if (ingress_beat == BUNDLE_BEATS - 1) begin
@@ -514,11 +527,11 @@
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
@@ -747,7 +760,7 @@
   // =========================================================================
   function automatic logic [31:0] reg_default(input logic [7:0] address);
     case (address)
-      8'h00:   return 32'h5A530100;
+      8'h00:   return 32'h5A530101;
       8'h14:   return 32'h00100000;
       8'h1C:   return 32'h00000006;
       8'h20:   return 32'h00660066;
@@ -1833,11 +1846,396 @@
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
+  // Event edges of release 1.1, in clk cycles from the edge that takes a
+  // drop's tlast beat to the edge at which irq rises. Index 0 is a beat
+  // taken at a lite_clk edge, index 1 one taken between two. A W1C write
+  // acts at the lite_clk edge after its handshake.
+  localparam int IRQ_EDGE [2] = '{4, 3};
+  localparam int CLEAR_EDGE   = 2;
+
+  // BUNDLE_DROPPED from a drop whose tlast beat is taken 0 to 3 clk cycles
+  // before the edge that samples rst_n low (bit = cycles), by the phase of
+  // that beat, as in release 1.1. Only the drop 3 cycles ahead in phase 1
+  // is seen by a lite_clk edge before the core is in reset.
+  localparam logic [3:0] RESET_DROP_SETS [2] = '{4'b0000, 4'b1000};
+
+  longint       drop_accept    = 0;
+  int           drop_phase     = 0;
+  longint       irq_rise       = -1;
+  bit           irq_watch      = 1'b0;
+  int           irq_edges [2][2][2];
+
+  // First rise of irq since watch_irq, as the number of its clk edge
+  always @(negedge clk) begin : irq_watcher
+    if (irq_watch && irq_rise < 0 && irq === 1'b1)
+      irq_rise = cycle;
+  end
+
+  task automatic watch_irq();
+    if (irq !== 1'b0)
+      fail("irq high when an event edge is to be measured");
+    irq_rise  = -1;
+    irq_watch = 1'b1;
+  endtask
+
+  // A start beat with tlast, offered now, with the edge and phase it is
+  // taken at
+  task automatic offer_drop();
+    offer_now(start_user(), 1'b1);
+    drop_accept = cycle;
+    drop_phase  = e_lite_edge ? 0 : 1;
+  endtask
+
+  // irq rises at the expected edge after a drop. The first edge measured
+  // below 65535 and at 65535 is kept for each number of drops and phase,
+  // so that the two can be compared at the end of the run.
+  function automatic void check_irq_edge(input int drops, input bit at_top, input string what);
+    int measured;
+    measured = irq_rise < 0 ? -1 : int'(irq_rise - drop_accept);
+    irq_watch = 1'b0;
+    if (measured != IRQ_EDGE[drop_phase])
+      fail($sformatf("irq rose %0d cycles after the drop's beat, expected %0d, beat in phase %0d %s",
+                     measured, IRQ_EDGE[drop_phase], drop_phase, what));
+    if (irq_edges[at_top][drops - 1][drop_phase] < 0)
+      irq_edges[at_top][drops - 1][drop_phase] = measured;
+  endfunction
+
+  task automatic compare_irq_edges();
+    for (int drops = 1; drops <= 2; drops++)
+      for (int phase = 0; phase < 2; phase++) begin
+        $display("irq edge after %0d drops, beat in phase %0d: %0d cycles below 65535, %0d at 65535",
+                 drops, phase, irq_edges[0][drops - 1][phase], irq_edges[1][drops - 1][phase]);
+        if (irq_edges[0][drops - 1][phase] < 0 || irq_edges[1][drops - 1][phase] < 0)
+          fail($sformatf("irq edge after %0d drops in phase %0d not measured both below and at 65535",
+                         drops, phase));
+        else if (irq_edges[0][drops - 1][phase] != irq_edges[1][drops - 1][phase])
+          fail($sformatf("irq edge after %0d drops in phase %0d differs at 65535", drops, phase));
+      end
+  endtask
+
+  // One drop, or two from an interrupting start beat with tlast, offered
+  // from either phase of lite_clk. IRQ_ENABLE must be BUNDLE_DROPPED.
+  task automatic drop_event(input int drops, input int phase, input string what);
+    longint seen;
+    bit     at_top;
+    clear_status(BUNDLE_DROPPED);
+    seen   = drops_seen;
+    at_top = (drop_count == DROP_LIMIT);
+    if (phase == 0) before_lite_edge(); else lite_sync();
+    watch_irq();
+    if (drops == 2)
+      offer_now(start_user(), 1'b0);
+    offer_drop();
+    if (drops_seen - seen != drops)
+      fail($sformatf("%0d drops made for %0d %s", drops_seen - seen, drops, what));
+    cycles(8);
+    check_irq_edge(drops, at_top, $sformatf("%s, phase %0d", what, phase));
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
+      watch_irq();
+      fork
+        reg_read(REG_DROP_COUNT, data);
+        begin
+          cycles(offset);
+          offer_drop();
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
+      check_irq_edge(1, previous == DROP_LIMIT, $sformatf("with a read %0d cycles earlier %s", offset, what));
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
+  // A W1C clear of BUNDLE_DROPPED that acts shift lite_clk edges after the
+  // edge at which a drop sets the bit. A clear at the event's own edge
+  // loses to the event, and a later one leaves the bit clear for good.
+  // irq is checked at every clk edge of the window.
+  task automatic clear_against_drop(input int phase, input int shift, input string what);
+    localparam int CLEAR_START = 16;
+    logic [1:0]  write_response, read_response;
+    logic [31:0] data;
+    longint      start, delay, write_cycle, read_cycle;
+    longint      clear_edge, event_edge, accept;
+    bit          cleared, expected, mismatch;
+
+    clear_status(BUNDLE_DROPPED);
+
+    // Handshake delay of a write offered from this lite_clk phase
+    lite_sync();
+    start = cycle;
+    lite_access(1'b1, REG_IRQ_ENABLE, {30'd0, BUNDLE_DROPPED}, 4'hF, 1'b0, 8'h00,
+                write_response, data, read_response, write_cycle, read_cycle);
+    delay = write_cycle - start;
+
+    // CLEAR_START is even, so the clear is offered from the same phase
+    lite_sync();
+    start      = cycle;
+    clear_edge = start + CLEAR_START + delay + CLEAR_EDGE;
+    event_edge = clear_edge - 2 * shift;
+    accept     = event_edge - IRQ_EDGE[phase];
+    cleared    = (shift > 0);
+    mismatch   = 1'b0;
+    watch_irq();
+    fork
+      begin
+        cycles(CLEAR_START);
+        lite_access(1'b1, REG_IRQ_STATUS, {30'd0, BUNDLE_DROPPED}, 4'hF, 1'b0, 8'h00,
+                    write_response, data, read_response, write_cycle, read_cycle);
+      end
+      begin
+        while (cycle < accept - 1)
+          @(negedge clk);
+        offer_drop();
+      end
+      while (cycle < clear_edge + 8) begin
+        @(negedge clk);
+        expected = (cycle >= event_edge) && !(cleared && cycle >= clear_edge);
+        if (!mismatch && irq !== expected) begin
+          mismatch = 1'b1;
+          fail($sformatf("irq %b %0d cycles after the drop's beat, clear %0d lite_clk edges after the event, phase %0d %s",
+                         irq, cycle - accept, shift, phase, what));
+        end
+      end
+    join
+    irq_watch = 1'b0;
+    if (write_cycle != clear_edge - CLEAR_EDGE)
+      fail($sformatf("clear accepted at cycle %0d, planned for %0d", write_cycle, clear_edge - CLEAR_EDGE));
+    if (drop_accept != accept || drop_phase != phase)
+      fail($sformatf("drop taken at cycle %0d in phase %0d, planned for %0d in phase %0d",
+                     drop_accept, drop_phase, accept, phase));
+    expect_status(cleared ? 2'b00 : BUNDLE_DROPPED, BUNDLE_DROPPED,
+                  $sformatf("after a clear %0d lite_clk edges after a drop's event, phase %0d %s", shift, phase, what));
+    reg_check(REG_DROP_COUNT, drop_count, what);
+  endtask
+
+  // A drop whose tlast beat is taken offset clk cycles before the edge that
+  // samples rst_n low. BUNDLE_DROPPED and irq must follow release 1.1.
+  task automatic drop_against_core_reset(input int offset, input int phase, input string what);
+    longint accept, low_edge;
+    bit     sets, expected, mismatch;
+
+    clear_status(BUNDLE_DROPPED);
+
+    // The beat is taken nine edges on, in the phase chosen here
+    if (phase == 0) before_lite_edge(); else lite_sync();
+    accept   = cycle + 9;
+    low_edge = accept + offset;
+    sets     = RESET_DROP_SETS[phase][offset];
+    mismatch = 1'b0;
+    watch_irq();
+    fork
+      begin
+        while (cycle < low_edge - 1)
+          @(negedge clk);
+        rst_n = 1'b0;
+        cycles(RESET_CYCLES);
+        rst_n = 1'b1;
+      end
+      begin
+        while (cycle < accept - 1)
+          @(negedge clk);
+        offer_drop();
+      end
+      while (cycle < low_edge + 24) begin
+        @(negedge clk);
+        expected = sets && cycle >= accept + IRQ_EDGE[phase];
+        if (!mismatch && irq !== expected) begin
+          mismatch = 1'b1;
+          fail($sformatf("irq %b %0d cycles after a drop %0d cycles before rst_n, phase %0d %s",
+                         irq, cycle - accept, offset, phase, what));
+        end
+      end
+    join
+    irq_watch = 1'b0;
+    if (drop_accept != accept || drop_phase != phase)
+      fail($sformatf("drop taken at cycle %0d in phase %0d, planned for %0d in phase %0d",
+                     drop_accept, drop_phase, accept, phase));
+    $display("drop %0d cycles before rst_n, phase %0d %s: irq %s", offset, phase, what,
+             irq_rise < 0 ? "stayed low" : $sformatf("rose %0d cycles after the beat", irq_rise - accept));
+    expect_status(sets ? BUNDLE_DROPPED : 2'b00, BUNDLE_DROPPED,
+                  $sformatf("after a drop %0d cycles before rst_n, phase %0d %s", offset, phase, what));
+    reg_check(REG_DROP_COUNT, 32'h0, $sformatf("after rst_n %s", what));
+  endtask
+
+  task automatic test_drop_count();
+    for (int top = 0; top < 2; top++)
+      for (int drops = 0; drops < 2; drops++)
+        for (int phase = 0; phase < 2; phase++)
+          irq_edges[top][drops][phase] = -1;
+    start_up();
+    reg_write(REG_IRQ_ENABLE, {30'd0, BUNDLE_DROPPED});
+
+    // Event edges, clears and rst_n against drops, count below 65535
+    for (int phase = 0; phase < 2; phase++) begin
+      drop_event(1, phase, "below 65535");
+      drop_event(2, phase, "on two drops below 65535");
+    end
+    for (int phase = 0; phase < 2; phase++)
+      for (int shift = -1; shift <= 2; shift++)
+        clear_against_drop(phase, shift, "below 65535");
+    for (int offset = 0; offset < 4; offset++)
+      for (int phase = 0; phase < 2; phase++)
+        drop_against_core_reset(offset, phase, "below 65535");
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
+    for (int phase = 0; phase < 2; phase++)
+      for (int shift = -1; shift <= 2; shift++)
+        clear_against_drop(phase, shift, "at 65535");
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
+
+    // rst_n against drops at 65535, one climb each
+    for (int offset = 0; offset < 4; offset++)
+      for (int phase = 0; phase < 2; phase++) begin
+        fill_drops(DROP_LIMIT);
+        drop_against_core_reset(offset, phase, "at 65535");
+      end
+    compare_irq_edges();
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
@@ -1850,6 +2248,7 @@
       "review":       test_review();
       "config":       test_config();
       "resets":       test_resets();
+      "drop_count":   test_drop_count();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(8);

diff -ru a/rtl/zaniah.v b/rtl/zaniah.v
--- a/rtl/zaniah.v
+++ b/rtl/zaniah.v
@@ -169,6 +169,7 @@
   wire [7:0]   decision_latency;
   wire [15:0]  report_count;
   wire [15:0]  drop_count;
+  wire [1:0]   drop_recent;
 
   wire [127:0] rx_read_data;
   wire [127:0] res_a_read_data;
@@ -266,6 +267,7 @@
     .decision_latency   (decision_latency),
     .report_count       (report_count),
     .drop_count         (drop_count),
+    .drop_recent        (drop_recent),
     .lite_in_reset      (lite_in_reset),
     .threshold          (applied_threshold),
     .port_mask          (applied_port_mask),
@@ -363,7 +365,8 @@
     .cancel_latency            (cancel_latency),
     .decision_latency          (decision_latency),
     .report_count              (report_count),
-    .drop_count                (drop_count)
+    .drop_count                (drop_count),
+    .drop_recent               (drop_recent)
   );
 
   // ------------------------------------------------------------------
diff -ru a/rtl/zs_regs.v b/rtl/zs_regs.v
--- a/rtl/zs_regs.v
+++ b/rtl/zs_regs.v
@@ -34,6 +34,7 @@
   input  [7:0]   decision_latency,
   input  [15:0]  report_count,
   input  [15:0]  drop_count,
+  input  [1:0]   drop_recent,
   output         lite_in_reset,
   output [31:0]  threshold,
   output [7:0]   port_mask,
@@ -72,7 +73,7 @@
   localparam [5:0] REPORT_COUNT     = 6'h13;
   localparam [5:0] DROP_COUNT       = 6'h14;
 
-  localparam [31:0] IDENTIFIER        = 32'h5A530100;
+  localparam [31:0] IDENTIFIER        = 32'h5A530101;
   localparam [31:0] DEFAULT_THRESHOLD = 32'h00100000;
   localparam [2:0]  DEFAULT_CANCEL    = 3'd6;
   localparam [9:0]  DEFAULT_OUTER     = 10'd102;
@@ -321,7 +322,7 @@
 
   wire either_reset   = reset | core_in_reset;
   wire report_event   = ~either_reset & (report_count != report_seen_q);
-  wire drop_event     = ~either_reset & (drop_count != drop_seen_q);
+  wire drop_event     = ~either_reset & ((drop_count != drop_seen_q) | (|drop_recent));
   wire status_clear   = write_word & (write_address_q == IRQ_STATUS) & write_strobe_q[0];
   wire [1:0] cleared  = status_clear ? write_data_q[1:0] : 2'b00;
   wire [1:0] status_next  = (irq_status_q & ~cleared) | {drop_event, report_event};
diff -ru a/rtl/zs_sequencer.v b/rtl/zs_sequencer.v
--- a/rtl/zs_sequencer.v
+++ b/rtl/zs_sequencer.v
@@ -62,7 +62,8 @@
   output [7:0]   cancel_latency,
   output [7:0]   decision_latency,
   output [15:0]  report_count,
-  output [15:0]  drop_count
+  output [15:0]  drop_count,
+  output [1:0]   drop_recent
 );
 
   localparam ANTENNAS = 4 / LANES;
@@ -539,16 +540,27 @@
       if (report_done) begin
         report_count_q <= report_count_q + 16'd1;
       end
-      if (bundle_dropped) begin
+      if (bundle_dropped & ~&drop_count_q) begin
         drop_count_q <= drop_count_q + 16'd1;
       end
     end
   end
 
+  // The drop count stops at its top value, so the lite_clk domain also
+  // sees a drop in either of the last two cycles, which spans one of its
+  // periods. No reset is needed: bundle_dropped is low in reset, and the
+  // event is masked while either domain is in reset.
+  reg [1:0] drop_recent_q;
+
+  always @(posedge clk) begin
+    drop_recent_q <= {drop_recent_q[0], bundle_dropped};
+  end
+
   assign bundle_in_flight = (state_q != STATE_IDLE);
   assign cancel_latency   = cancel_latency_q;
   assign decision_latency = decision_latency_q;
   assign report_count     = report_count_q;
   assign drop_count       = drop_count_q;
+  assign drop_recent      = drop_recent_q;
 
 endmodule

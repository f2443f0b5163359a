--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -8,8 +8,9 @@
 ) (
   input          clk_axi,
   input          axi_rst_n,
+  input          axi_clear_n,
   input          clk_core,
-  input          core_rst_n,
+  input          core_clear_n,
 
   input          axi_awvalid,
   output         axi_awready,
@@ -121,7 +122,7 @@
   wire [1:0] write_decode = ~write_listed ? RESP_DECERR : (write_allowed ? RESP_OKAY : RESP_SLVERR);
 
   always @(posedge clk_axi) begin
-    if (!axi_rst_n) begin
+    if (!axi_clear_n) begin
       awready <= 1'b0;
       wready <= 1'b0;
       bvalid <= 1'b0;
@@ -167,7 +168,7 @@
   wire        suspend_write = write_ok & (write_index == INDEX_SUSPEND);
 
   always @(posedge clk_axi) begin
-    if (!axi_rst_n) begin
+    if (!axi_clear_n) begin
       ctrl <= 3'd0;
       halt <= 128'd0;
       suspend <= 9'd0;
@@ -213,7 +214,7 @@
   end
 
   always @(posedge clk_core) begin
-    if (!core_rst_n)
+    if (!core_clear_n)
       counter_clear <= 1'b0;
     else
       counter_clear <= clear_request & ~clear_seen;
@@ -264,7 +265,7 @@
       reg  [31:0] count;
 
       always @(posedge clk_core) begin
-        if (!core_rst_n)
+        if (!core_clear_n)
           count <= 32'd0;
         else if (counter_clear)
           count <= {16'd0, step};
@@ -280,7 +281,7 @@
   reg full_seen;
 
   always @(posedge clk_core) begin
-    if (!core_rst_n)
+    if (!core_clear_n)
       full_seen <= 1'b0;
     else if (counter_clear)
       full_seen <= full_strobe;
@@ -305,8 +306,9 @@
                            (~axi_araddr[6] | (axi_araddr[5:2] == 4'd0));
   wire [4:0] read_target = axi_araddr[6:2];
 
-  // Counters read 0 while the core is in reset, from its first cycle on.
-  wire       read_shown = read_listed & (core_rst_n | ~read_target[3]);
+  // Counters read 0 while their clear is held, which is on clk_core
+  // edges alone, so a read never meets it part way.
+  wire       read_shown = read_listed & (core_clear_n | ~read_target[3]);
 
   // Counters are sampled straight from clk_core. With the clocks in phase
   // this is a single-cycle path, and the value is the count just before
@@ -336,7 +338,7 @@
   end
 
   always @(posedge clk_axi) begin
-    if (!axi_rst_n) begin
+    if (!axi_clear_n) begin
       arready <= 1'b0;
       rvalid <= 1'b0;
       rdata <= 32'd0;
--- a/rtl/ingress_decode.v
+++ b/rtl/ingress_decode.v
@@ -77,7 +77,10 @@
   // Admission
   // ---------------------------------------------------------------
 
-  assign fire = gw_valid & gw_ready;
+  // The handshake inside takes the register before its mask. A word on
+  // the port as a core reset asserts may then start in the engine until
+  // the clear reaches it, and the mask itself never reaches a register.
+  assign fire = gw_valid & ready_q;
 
   // A word already waiting is held by the sender, so its own opcode can
   // relax the trade-reporting room needed to a single word.
@@ -133,8 +136,8 @@
     end
   end
 
-  // stall cycles as seen at the port
-  assign ev_stall = gw_valid & ~gw_ready & rst_n;
+  // stall cycles as seen at the port, outside a reset
+  assign ev_stall = gw_valid & ~ready_q & rst_n;
 
   // ---------------------------------------------------------------
   // Field decode
--- a/rtl/output_queue.v
+++ b/rtl/output_queue.v
@@ -52,7 +52,7 @@
 
   // output register moves when empty or taken
   assign buffer_empty = (fill == {COUNT_WIDTH{1'b0}});
-  assign take         = out_valid & out_ready;
+  assign take         = valid_q & out_ready;
   assign load         = ~valid_q | out_ready;
   assign pop          = load & ~buffer_empty;
   assign bypass       = load & buffer_empty & push;
--- a/rtl/reset_edge_sync.v
+++ b/rtl/reset_edge_sync.v
@@ -0,0 +1,25 @@
+// ----------------------------------------------------------------
+// reset_edge_sync.v
+// Two-stage reset synchronizer, assertion on a clock edge
+// ----------------------------------------------------------------
+
+module reset_edge_sync (
+  input  clk,
+  input  rst_in_n,
+  output rst_out_n
+);
+
+  // Neither stage has an asynchronous clear, so the output falls and
+  // rises only on a clock edge. The first stage samples an input that
+  // falls at any time and may go metastable.
+  reg first_stage;
+  reg second_stage;
+
+  always @(posedge clk) begin
+    first_stage <= rst_in_n;
+    second_stage <= first_stage;
+  end
+
+  assign rst_out_n = second_stage;
+
+endmodule
--- a/rtl/umtata_rpi.v
+++ b/rtl/umtata_rpi.v
@@ -80,6 +80,24 @@
     .rst_out_n (axi_rst_n)
   );
 
+  // The synchronous clears take a copy of each reset that asserts on an
+  // edge of its own clock, so that every register of a domain clears on
+  // the same edge. The asynchronous copies only mask the port handshakes.
+  wire core_clear_n;
+  wire axi_clear_n;
+
+  reset_edge_sync u_core_edge_reset (
+    .clk       (clk_core),
+    .rst_in_n  (core_rst_n),
+    .rst_out_n (core_clear_n)
+  );
+
+  reset_edge_sync u_axi_edge_reset (
+    .clk       (clk_axi),
+    .rst_in_n  (axi_rst_n),
+    .rst_out_n (axi_clear_n)
+  );
+
   // Scan chains are stitched in the layout.
   assign scan_out = 8'd0;
 
@@ -111,8 +129,9 @@
   ) u_axi_regs (
     .clk_axi          (clk_axi),
     .axi_rst_n        (axi_rst_n),
+    .axi_clear_n      (axi_clear_n),
     .clk_core         (clk_core),
-    .core_rst_n       (core_rst_n),
+    .core_clear_n     (core_clear_n),
     .axi_awvalid      (axi_awvalid),
     .axi_awready      (axi_awready),
     .axi_awaddr       (axi_awaddr),
@@ -177,7 +196,7 @@
     .SWEEP_DEPTH (SWEEP_DEPTH)
   ) u_ingress (
     .clk              (clk_core),
-    .rst_n            (core_rst_n),
+    .rst_n            (core_clear_n),
     .port_rst_n       (port_rst_n),
     .gw_valid         (gw_valid),
     .gw_ready         (gw_ready),
@@ -279,7 +298,7 @@
 
   order_pool u_pool (
     .clk               (clk_core),
-    .rst_n             (core_rst_n),
+    .rst_n             (core_clear_n),
     .scan_en           (scan_en),
     .bank0_ce          (bank0_ce),
     .bank0_we          (bank0_we),
@@ -356,7 +375,7 @@
     .SWEEP_DEPTH (SWEEP_DEPTH)
   ) u_engine (
     .clk                   (clk_core),
-    .rst_n                 (core_rst_n),
+    .rst_n                 (core_clear_n),
     .message_valid         (message_valid),
     .is_retail             (is_retail),
     .is_add                (is_add),
@@ -539,7 +558,7 @@
     .INDEX_WIDTH (4)
   ) u_tr_queue (
     .clk           (clk_core),
-    .rst_n         (core_rst_n),
+    .rst_n         (core_clear_n),
     .port_rst_n    (port_rst_n),
     .push          (fill_push | ack_push),
     .push_data     (fill_push ? fill_word : ack_word),
@@ -558,7 +577,7 @@
     .INDEX_WIDTH (2)
   ) u_md_queue (
     .clk           (clk_core),
-    .rst_n         (core_rst_n),
+    .rst_n         (core_clear_n),
     .port_rst_n    (port_rst_n),
     .push          (indicator_push),
     .push_data     (indicator_word),

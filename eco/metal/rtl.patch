--- a/rtl/ack_builder.v
+++ b/rtl/ack_builder.v
@@ -31,13 +31,16 @@
 
   output         ev_add_ok,
   output         ev_cancel_ok,
-  output         ev_reject
+  output         ev_reject,
+  output         ev_pool_full
 );
 
   localparam [2:0] TYPE_ADD_ACK     = 3'd3;
   localparam [2:0] TYPE_CANCEL_ACK  = 3'd4;
   localparam [2:0] TYPE_BAD_MESSAGE = 3'd5;
 
+  localparam [2:0] STATUS_POOL_FULL = 3'd4;
+
   wire         ok;
   wire [127:0] add_word;
   wire [127:0] cancel_word;
@@ -64,5 +67,6 @@
   assign ev_add_ok    = ack_valid & is_add & ok;
   assign ev_cancel_ok = ack_valid & is_cancel & ok;
   assign ev_reject    = ack_valid & ~ok;
+  assign ev_pool_full = ack_valid & is_add & (status == STATUS_POOL_FULL);
 
 endmodule
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -44,6 +44,7 @@
   input  [15:0]  ev_fill_quantity,
   input          ev_indicator,
   input          ev_stall,
+  input          ev_pool_full,
   input  [9:0]   resting_orders
 );
 
@@ -73,7 +74,7 @@
   localparam [1:0]  RESP_SLVERR           = 2'b10;
   localparam [1:0]  RESP_DECERR           = 2'b11;
 
-  localparam [31:0] ID_VALUE              = 32'h5250_0002 + SWEEP_DEPTH * 256;
+  localparam [31:0] ID_VALUE              = 32'h5250_0003 + SWEEP_DEPTH * 256;
 
   // Byte merge under the write strobes
   function [31:0] merge_bytes;
@@ -227,9 +228,19 @@
   wire [127:0] steps;
   wire [255:0] counts;
 
+  reg          stall_enable;
+  reg          full_strobe;
+
+  // gw_ready follows ENABLE as registered on the same clk_core edge, so a
+  // stall is counted with the ENABLE value that gw_ready saw in that cycle.
   always @(posedge clk_core) begin
-    event_strobe <= {ev_stall, ev_indicator, ev_fill, ev_reject, ev_cancel_ok, ev_add_ok, ev_retail_done};
+    stall_enable <= ctrl[0];
+  end
+
+  always @(posedge clk_core) begin
+    event_strobe <= {ev_stall & stall_enable, ev_indicator, ev_fill, ev_reject, ev_cancel_ok, ev_add_ok, ev_retail_done};
     fill_step <= ev_fill_quantity & {16{ev_fill}};
+    full_strobe <= ev_pool_full;
   end
 
   // One step per counter, RETAIL_COUNT in the low bits
@@ -265,6 +276,18 @@
     end
   endgenerate
 
+  // Pool-full flag, cleared with the counters and kept like their events
+  reg full_seen;
+
+  always @(posedge clk_core) begin
+    if (!core_rst_n)
+      full_seen <= 1'b0;
+    else if (counter_clear)
+      full_seen <= full_strobe;
+    else
+      full_seen <= full_seen | full_strobe;
+  end
+
   // ----------------------------------------------------------------
   // Read channels
   // ----------------------------------------------------------------
@@ -294,7 +317,7 @@
       INDEX_ID:              read_value = ID_VALUE;
       INDEX_CTRL:            read_value = {29'd0, ctrl};
       INDEX_CLEAR:           read_value = 32'd0;
-      INDEX_STATUS:          read_value = {22'd0, resting_orders};
+      INDEX_STATUS:          read_value = {15'd0, full_seen, 6'd0, resting_orders};
       INDEX_HALT0:           read_value = halt[31:0];
       INDEX_HALT1:           read_value = halt[63:32];
       INDEX_HALT2:           read_value = halt[95:64];
--- a/rtl/umtata_rpi.v
+++ b/rtl/umtata_rpi.v
@@ -103,6 +103,7 @@
   wire         ev_stall;
   wire         ev_done_reject;
   wire         ev_ack_reject;
+  wire         ev_pool_full;
   wire [9:0]   resting_orders;
 
   axi_regs #(
@@ -143,6 +144,7 @@
     .ev_fill_quantity (ev_fill_quantity),
     .ev_indicator     (ev_indicator),
     .ev_stall         (ev_stall),
+    .ev_pool_full     (ev_pool_full),
     .resting_orders   (resting_orders)
   );
 
@@ -507,7 +509,8 @@
     .word             (ack_word),
     .ev_add_ok        (ev_add_ok),
     .ev_cancel_ok     (ev_cancel_ok),
-    .ev_reject        (ev_ack_reject)
+    .ev_reject        (ev_ack_reject),
+    .ev_pool_full     (ev_pool_full)
   );
 
   indicator_builder u_indicator_builder (

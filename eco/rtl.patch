--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -33,6 +33,8 @@
   output         ctrl_retail_halt,
   output         ctrl_add_halt,
   output [127:0] symbol_halt,
+  output         suspend_enable,
+  output [7:0]   suspend_provider,
 
   input          ev_retail_done,
   input          ev_add_ok,
@@ -49,28 +51,29 @@
   // Register map
   // ----------------------------------------------------------------
 
-  localparam [3:0]  INDEX_ID              = 4'd0;
-  localparam [3:0]  INDEX_CTRL            = 4'd1;
-  localparam [3:0]  INDEX_CLEAR           = 4'd2;
-  localparam [3:0]  INDEX_STATUS          = 4'd3;
-  localparam [3:0]  INDEX_HALT0           = 4'd4;
-  localparam [3:0]  INDEX_HALT1           = 4'd5;
-  localparam [3:0]  INDEX_HALT2           = 4'd6;
-  localparam [3:0]  INDEX_HALT3           = 4'd7;
-  localparam [3:0]  INDEX_RETAIL_COUNT    = 4'd8;
-  localparam [3:0]  INDEX_ADD_COUNT       = 4'd9;
-  localparam [3:0]  INDEX_CANCEL_COUNT    = 4'd10;
-  localparam [3:0]  INDEX_REJECT_COUNT    = 4'd11;
-  localparam [3:0]  INDEX_FILL_COUNT      = 4'd12;
-  localparam [3:0]  INDEX_FILL_QUANTITY   = 4'd13;
-  localparam [3:0]  INDEX_INDICATOR_COUNT = 4'd14;
-  localparam [3:0]  INDEX_STALL_COUNT     = 4'd15;
+  localparam [4:0]  INDEX_ID              = 5'd0;
+  localparam [4:0]  INDEX_CTRL            = 5'd1;
+  localparam [4:0]  INDEX_CLEAR           = 5'd2;
+  localparam [4:0]  INDEX_STATUS          = 5'd3;
+  localparam [4:0]  INDEX_HALT0           = 5'd4;
+  localparam [4:0]  INDEX_HALT1           = 5'd5;
+  localparam [4:0]  INDEX_HALT2           = 5'd6;
+  localparam [4:0]  INDEX_HALT3           = 5'd7;
+  localparam [4:0]  INDEX_RETAIL_COUNT    = 5'd8;
+  localparam [4:0]  INDEX_ADD_COUNT       = 5'd9;
+  localparam [4:0]  INDEX_CANCEL_COUNT    = 5'd10;
+  localparam [4:0]  INDEX_REJECT_COUNT    = 5'd11;
+  localparam [4:0]  INDEX_FILL_COUNT      = 5'd12;
+  localparam [4:0]  INDEX_FILL_QUANTITY   = 5'd13;
+  localparam [4:0]  INDEX_INDICATOR_COUNT = 5'd14;
+  localparam [4:0]  INDEX_STALL_COUNT     = 5'd15;
+  localparam [4:0]  INDEX_SUSPEND         = 5'd16;
 
   localparam [1:0]  RESP_OKAY             = 2'b00;
   localparam [1:0]  RESP_SLVERR           = 2'b10;
   localparam [1:0]  RESP_DECERR           = 2'b11;
 
-  localparam [31:0] ID_VALUE              = 32'h5250_0001 + SWEEP_DEPTH * 256;
+  localparam [31:0] ID_VALUE              = 32'h5250_0002 + SWEEP_DEPTH * 256;
 
   // Byte merge under the write strobes
   function [31:0] merge_bytes;
@@ -94,7 +97,7 @@
   reg [1:0]  bresp;
   reg        have_address;
   reg        have_data;
-  reg [3:0]  write_index;
+  reg [4:0]  write_index;
   reg [1:0]  write_response;
   reg [31:0] write_data;
   reg [3:0]  write_strobe;
@@ -108,10 +111,12 @@
   wire       have_data_next = data_taken | (have_data & ~commit);
   wire       bvalid_next = commit | (bvalid & ~axi_bready);
 
-  // Write address decode
-  wire       write_listed = (axi_awaddr[11:6] == 6'd0) & (axi_awaddr[1:0] == 2'd0);
-  wire [3:0] write_target = axi_awaddr[5:2];
-  wire       write_allowed = (write_target == INDEX_CTRL) | (write_target == INDEX_CLEAR) | (write_target[3:2] == 2'b01);
+  // Write address decode, 0x000 to 0x040
+  wire       write_listed = (axi_awaddr[11:7] == 5'd0) & (axi_awaddr[1:0] == 2'd0) &
+                            (~axi_awaddr[6] | (axi_awaddr[5:2] == 4'd0));
+  wire [4:0] write_target = axi_awaddr[6:2];
+  wire       write_allowed = (write_target == INDEX_CTRL) | (write_target == INDEX_CLEAR) |
+                             (write_target[4:2] == 3'b001) | (write_target == INDEX_SUSPEND);
   wire [1:0] write_decode = ~write_listed ? RESP_DECERR : (write_allowed ? RESP_OKAY : RESP_SLVERR);
 
   always @(posedge clk_axi) begin
@@ -151,17 +156,20 @@
 
   reg [2:0]   ctrl;
   reg [127:0] halt;
+  reg [8:0]   suspend;
   reg         clear_request;
 
   wire        write_ok = commit & (write_response == RESP_OKAY);
   wire        ctrl_write = write_ok & (write_index == INDEX_CTRL) & write_strobe[0];
   wire        clear_write = write_ok & (write_index == INDEX_CLEAR) & write_strobe[0] & write_data[0];
-  wire        halt_write = write_ok & (write_index[3:2] == 2'b01);
+  wire        halt_write = write_ok & (write_index[4:2] == 3'b001);
+  wire        suspend_write = write_ok & (write_index == INDEX_SUSPEND);
 
   always @(posedge clk_axi) begin
     if (!axi_rst_n) begin
       ctrl <= 3'd0;
       halt <= 128'd0;
+      suspend <= 9'd0;
       clear_request <= 1'b0;
     end else begin
       clear_request <= clear_write;
@@ -175,6 +183,10 @@
         halt[95:64] <= merge_bytes(halt[95:64], write_data, write_strobe);
       if (halt_write && write_index[1:0] == 2'd3)
         halt[127:96] <= merge_bytes(halt[127:96], write_data, write_strobe);
+      if (suspend_write && write_strobe[0])
+        suspend[7:0] <= write_data[7:0];
+      if (suspend_write && write_strobe[1])
+        suspend[8] <= write_data[8];
     end
   end
 
@@ -182,6 +194,8 @@
   assign ctrl_retail_halt = ctrl[1];
   assign ctrl_add_halt = ctrl[2];
   assign symbol_halt = halt;
+  assign suspend_enable = suspend[8];
+  assign suspend_provider = suspend[7:0];
 
   // ----------------------------------------------------------------
   // Counter clear into the core
@@ -264,8 +278,9 @@
   wire       address_read = axi_arvalid & arready;
   wire       rvalid_next = address_read | (rvalid & ~axi_rready);
 
-  wire       read_listed = (axi_araddr[11:6] == 6'd0) & (axi_araddr[1:0] == 2'd0);
-  wire [3:0] read_target = axi_araddr[5:2];
+  wire       read_listed = (axi_araddr[11:7] == 5'd0) & (axi_araddr[1:0] == 2'd0) &
+                           (~axi_araddr[6] | (axi_araddr[5:2] == 4'd0));
+  wire [4:0] read_target = axi_araddr[6:2];
 
   // Counters read 0 while the core is in reset, from its first cycle on.
   wire       read_shown = read_listed & (core_rst_n | ~read_target[3]);
@@ -292,6 +307,8 @@
       INDEX_FILL_QUANTITY:   read_value = counts[191:160];
       INDEX_INDICATOR_COUNT: read_value = counts[223:192];
       INDEX_STALL_COUNT:     read_value = counts[255:224];
+      INDEX_SUSPEND:         read_value = {23'd0, suspend};
+      default:               read_value = 32'd0;
     endcase
   end
 
--- a/rtl/ingress_decode.v
+++ b/rtl/ingress_decode.v
@@ -20,6 +20,8 @@
   input          ctrl_retail_halt,
   input          ctrl_add_halt,
   input  [127:0] symbol_halt,
+  input          suspend_enable,
+  input  [7:0]   suspend_provider,
 
   // admission state
   input  [4:0]   tr_credits,
@@ -145,6 +147,8 @@
   wire        minimum_over;
   wire        bad_field;
   wire        halted;
+  wire        suspended;
+  wire [2:0]  checked_status;
 
   assign opcode     = word_q[95:92];
   assign provider   = word_q[91:84];
@@ -180,11 +184,17 @@
   assign halted = (is_retail & (ctrl_retail_halt | symbol_halt[symbol])) |
                   (is_add & (ctrl_add_halt | symbol_halt[symbol]));
 
-  assign status = ~(is_retail | is_add | is_cancel) ? STATUS_BAD_OPCODE :
-                  bad_field                         ? STATUS_BAD_FIELD  :
-                  halted                            ? STATUS_HALTED     :
-                  (is_add & pool_full)              ? STATUS_POOL_FULL  :
-                                                      STATUS_OK;
+  assign checked_status = ~(is_retail | is_add | is_cancel) ? STATUS_BAD_OPCODE :
+                          bad_field                         ? STATUS_BAD_FIELD  :
+                          halted                            ? STATUS_HALTED     :
+                          (is_add & pool_full)              ? STATUS_POOL_FULL  :
+                                                              STATUS_OK;
+
+  // The suspension overrides the late status checks after they have
+  // settled, so that it adds one gate to their path.
+  assign suspended = is_add & suspend_enable & (provider == suspend_provider);
+
+  assign status = (suspended & (checked_status != STATUS_BAD_FIELD)) ? STATUS_HALTED : checked_status;
 
   assign message_valid = valid_q;
 
--- a/rtl/sweep_engine.v
+++ b/rtl/sweep_engine.v
@@ -25,6 +25,8 @@
   input  [3:0]   tag,
   input  [31:0]  reference,
   input  [21:0]  seq_number,
+  input          suspend_enable,
+  input  [7:0]   suspend_provider,
 
   // level tables
   output [7:0]   level_read,
@@ -148,6 +150,8 @@
   reg  [3:0]  m_tag;
   reg  [31:0] m_reference;
   reg  [21:0] m_seq_number;
+  reg         m_suspend_enable;
+  reg  [7:0]  m_suspend_provider;
 
   wire        m_ok;
 
@@ -167,6 +171,8 @@
       m_tag        <= tag;
       m_reference  <= reference;
       m_seq_number <= seq_number;
+      m_suspend_enable   <= suspend_enable;
+      m_suspend_provider <= suspend_provider;
     end
   end
 
@@ -430,16 +436,20 @@
   reg  [3:0]  d_fill_index;
 
   wire        minimum_met;
+  wire        suspended;
+  wire        fill_allowed;
   wire [16:0] remaining_less_quantity;
   wire [15:0] quantity_less_remaining;
   wire        covers;
   wire        fill_now;
 
   assign minimum_met             = (remaining >= record_minimum);
+  assign suspended               = m_suspend_enable & (record_provider == m_suspend_provider);
+  assign fill_allowed            = minimum_met & ~suspended;
   assign remaining_less_quantity = {1'b0, remaining} - {1'b0, record_quantity};
   assign quantity_less_remaining = record_quantity - remaining;
   assign covers                  = ~remaining_less_quantity[16];
-  assign fill_now                = w_active & minimum_met;
+  assign fill_now                = w_active & fill_allowed;
 
   always @(posedge clk) begin
     if (step1) begin
@@ -461,9 +471,9 @@
 
   always @(posedge clk) begin
     if (w_active) begin
-      d_fill       <= minimum_met;
+      d_fill       <= fill_allowed;
       d_quantity   <= covers ? record_quantity : remaining;
-      d_left       <= ~minimum_met ? record_quantity : (covers ? 16'd0 : quantity_less_remaining);
+      d_left       <= ~fill_allowed ? record_quantity : (covers ? 16'd0 : quantity_less_remaining);
       d_slot       <= w_slot;
       d_level      <= w_level;
       d_at_tail    <= at_tail;
--- a/rtl/umtata_rpi.v
+++ b/rtl/umtata_rpi.v
@@ -91,6 +91,8 @@
   wire         ctrl_retail_halt;
   wire         ctrl_add_halt;
   wire [127:0] symbol_halt;
+  wire         suspend_enable;
+  wire [7:0]   suspend_provider;
 
   wire         ev_retail_done;
   wire         ev_add_ok;
@@ -131,6 +133,8 @@
     .ctrl_retail_halt (ctrl_retail_halt),
     .ctrl_add_halt    (ctrl_add_halt),
     .symbol_halt      (symbol_halt),
+    .suspend_enable   (suspend_enable),
+    .suspend_provider (suspend_provider),
     .ev_retail_done   (ev_retail_done),
     .ev_add_ok        (ev_add_ok),
     .ev_cancel_ok     (ev_cancel_ok),
@@ -180,6 +184,8 @@
     .ctrl_retail_halt (ctrl_retail_halt),
     .ctrl_add_halt    (ctrl_add_halt),
     .symbol_halt      (symbol_halt),
+    .suspend_enable   (suspend_enable),
+    .suspend_provider (suspend_provider),
     .tr_credits       (tr_credits),
     .md_credits       (md_credits),
     .pool_full        (alloc_full),
@@ -364,6 +370,8 @@
     .tag                   (tag),
     .reference             (reference),
     .seq_number            (seq_number),
+    .suspend_enable        (suspend_enable),
+    .suspend_provider      (suspend_provider),
     .level_read            (level_read),
     .level_write           (level_write),
     .level_address         (level_address),

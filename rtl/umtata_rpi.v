// ----------------------------------------------------------------
// umtata_rpi.v
// Retail price-improvement matching slice, top level
// ----------------------------------------------------------------

module umtata_rpi #(
  parameter SWEEP_DEPTH = 8
) (
  input          clk_core,
  input          clk_axi,
  input          rst_core_n,
  input          rst_axi_n,

  // gateway
  input          gw_valid,
  output         gw_ready,
  input  [95:0]  gw_data,

  // trade reporting
  output         tr_valid,
  input          tr_ready,
  output [127:0] tr_data,

  // market data
  output         md_valid,
  input          md_ready,
  output [15:0]  md_data,

  // AXI4-Lite control
  input          axi_awvalid,
  output         axi_awready,
  input  [11:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [11:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  // scan
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  localparam [4:0] RETAIL_WORDS = SWEEP_DEPTH + 1;

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  wire core_rst_n;
  wire port_rst_n;
  wire axi_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // masks gw_ready, tr_valid and md_valid from the moment the reset asserts
  reset_sync u_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (port_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .rst_out_n (axi_rst_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // Control registers and counters
  // ---------------------------------------------------------------

  wire         ctrl_enable;
  wire         ctrl_retail_halt;
  wire         ctrl_add_halt;
  wire [127:0] symbol_halt;

  wire         ev_retail_done;
  wire         ev_add_ok;
  wire         ev_cancel_ok;
  wire         ev_fill;
  wire [15:0]  ev_fill_quantity;
  wire         ev_indicator;
  wire         ev_stall;
  wire         ev_done_reject;
  wire         ev_ack_reject;
  wire [9:0]   resting_orders;

  axi_regs #(
    .SWEEP_DEPTH (SWEEP_DEPTH)
  ) u_axi_regs (
    .clk_axi          (clk_axi),
    .axi_rst_n        (axi_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .ctrl_enable      (ctrl_enable),
    .ctrl_retail_halt (ctrl_retail_halt),
    .ctrl_add_halt    (ctrl_add_halt),
    .symbol_halt      (symbol_halt),
    .ev_retail_done   (ev_retail_done),
    .ev_add_ok        (ev_add_ok),
    .ev_cancel_ok     (ev_cancel_ok),
    .ev_reject        (ev_done_reject | ev_ack_reject),
    .ev_fill          (ev_fill),
    .ev_fill_quantity (ev_fill_quantity),
    .ev_indicator     (ev_indicator),
    .ev_stall         (ev_stall),
    .resting_orders   (resting_orders)
  );

  // ---------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------

  wire [4:0]  tr_credits;
  wire [2:0]  md_credits;
  wire        alloc_full;

  wire        message_valid;
  wire        is_retail;
  wire        is_add;
  wire        is_cancel;
  wire [2:0]  status;
  wire [7:0]  provider;
  wire [6:0]  symbol;
  wire        side;
  wire [2:0]  level;
  wire [15:0] quantity;
  wire [15:0] minimum;
  wire [8:0]  slot;
  wire [3:0]  tag;
  wire [31:0] reference;
  wire [21:0] seq_number;
  wire [8:0]  gateway_slot;

  ingress_decode #(
    .SWEEP_DEPTH (SWEEP_DEPTH)
  ) u_ingress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .gw_valid         (gw_valid),
    .gw_ready         (gw_ready),
    .gw_data          (gw_data),
    .ctrl_enable      (ctrl_enable),
    .ctrl_retail_halt (ctrl_retail_halt),
    .ctrl_add_halt    (ctrl_add_halt),
    .symbol_halt      (symbol_halt),
    .tr_credits       (tr_credits),
    .md_credits       (md_credits),
    .pool_full        (alloc_full),
    .message_valid    (message_valid),
    .is_retail        (is_retail),
    .is_add           (is_add),
    .is_cancel        (is_cancel),
    .status           (status),
    .provider         (provider),
    .symbol           (symbol),
    .side             (side),
    .level            (level),
    .quantity         (quantity),
    .minimum          (minimum),
    .slot             (slot),
    .tag              (tag),
    .reference        (reference),
    .seq_number       (seq_number),
    .gateway_slot     (gateway_slot),
    .ev_stall         (ev_stall)
  );

  // ---------------------------------------------------------------
  // Level tables
  // ---------------------------------------------------------------

  wire [7:0]   level_read;
  wire [7:0]   level_write;
  wire [7:0]   level_address;
  wire [71:0]  level_write_head;
  wire [71:0]  level_write_tail;
  wire [79:0]  level_write_count;
  wire [199:0] level_write_aggregate;
  wire [71:0]  level_head;
  wire [71:0]  level_tail;
  wire [79:0]  level_count;
  wire [199:0] level_aggregate;

  genvar lv;
  generate
    for (lv = 0; lv < 8; lv = lv + 1) begin : level_slice
      level_table u_table (
        .clk             (clk_core),
        .read            (level_read[lv]),
        .write           (level_write[lv]),
        .address         (level_address),
        .write_head      (level_write_head[9*lv +: 9]),
        .write_tail      (level_write_tail[9*lv +: 9]),
        .write_count     (level_write_count[10*lv +: 10]),
        .write_aggregate (level_write_aggregate[25*lv +: 25]),
        .head            (level_head[9*lv +: 9]),
        .tail            (level_tail[9*lv +: 9]),
        .count           (level_count[10*lv +: 10]),
        .aggregate       (level_aggregate[25*lv +: 25])
      );
    end
  endgenerate

  // ---------------------------------------------------------------
  // Order pool
  // ---------------------------------------------------------------

  wire        bank0_ce;
  wire        bank0_we;
  wire [7:0]  bank0_addr;
  wire [63:0] bank0_wdata;
  wire [63:0] bank0_rdata;
  wire        bank1_ce;
  wire        bank1_we;
  wire [7:0]  bank1_addr;
  wire [63:0] bank1_wdata;
  wire [63:0] bank1_rdata;
  wire [8:0]  alloc_slot;
  wire        take_valid;
  wire [8:0]  take_slot;
  wire        free_valid;
  wire [8:0]  free_slot;
  wire        read_capture;
  wire [7:0]  read_flags_index;
  wire        used_read;
  wire        prev_write;
  wire [8:0]  prev_write_slot;
  wire [8:0]  prev_write_value;
  wire [8:0]  prev_read;
  wire        flags_write;
  wire [7:0]  flags_write_index;
  wire [7:0]  flags_write_value;
  wire [7:0]  flags_read;

  order_pool u_pool (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank0_ce          (bank0_ce),
    .bank0_we          (bank0_we),
    .bank0_addr        (bank0_addr),
    .bank0_wdata       (bank0_wdata),
    .bank0_rdata       (bank0_rdata),
    .bank1_ce          (bank1_ce),
    .bank1_we          (bank1_we),
    .bank1_addr        (bank1_addr),
    .bank1_wdata       (bank1_wdata),
    .bank1_rdata       (bank1_rdata),
    .alloc_slot        (alloc_slot),
    .alloc_full        (alloc_full),
    .take_valid        (take_valid),
    .take_slot         (take_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .resting_orders    (resting_orders),
    .read_capture      (read_capture),
    .gateway_slot      (gateway_slot),
    .read_flags_index  (read_flags_index),
    .used_read         (used_read),
    .prev_read         (prev_read),
    .flags_read        (flags_read),
    .prev_write        (prev_write),
    .prev_write_slot   (prev_write_slot),
    .prev_write_value  (prev_write_value),
    .flags_write       (flags_write),
    .flags_write_index (flags_write_index),
    .flags_write_value (flags_write_value)
  );

  // ---------------------------------------------------------------
  // Sweep engine
  // ---------------------------------------------------------------

  wire        fill_valid;
  wire [7:0]  fill_provider;
  wire [2:0]  fill_level;
  wire [8:0]  fill_slot;
  wire [3:0]  fill_tag;
  wire [15:0] fill_quantity;
  wire [15:0] fill_left;
  wire [3:0]  fill_index;
  wire        done_valid;
  wire [2:0]  done_status;
  wire [15:0] done_filled;
  wire [15:0] done_cancelled;
  wire [3:0]  done_fills;
  wire        ack_valid;
  wire        ack_is_add;
  wire        ack_is_cancel;
  wire [2:0]  ack_status;
  wire [3:0]  given_tag;
  wire [2:0]  resting_level;
  wire [15:0] resting_quantity;
  wire [15:0] level_size;
  wire [7:0]  msg_provider;
  wire [6:0]  msg_symbol;
  wire        msg_side;
  wire [2:0]  msg_level;
  wire [15:0] msg_quantity;
  wire [8:0]  msg_slot;
  wire [3:0]  msg_tag;
  wire [31:0] msg_reference;
  wire [21:0] msg_seq_number;
  wire        indicator_valid;
  wire        indicator_side;
  wire [7:0]  indicator_mask;
  wire [4:0]  tr_release;
  wire        md_release;

  sweep_engine #(
    .SWEEP_DEPTH (SWEEP_DEPTH)
  ) u_engine (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .message_valid         (message_valid),
    .is_retail             (is_retail),
    .is_add                (is_add),
    .is_cancel             (is_cancel),
    .status                (status),
    .provider              (provider),
    .symbol                (symbol),
    .side                  (side),
    .level                 (level),
    .quantity              (quantity),
    .minimum               (minimum),
    .slot                  (slot),
    .tag                   (tag),
    .reference             (reference),
    .seq_number            (seq_number),
    .level_read            (level_read),
    .level_write           (level_write),
    .level_address         (level_address),
    .level_write_head      (level_write_head),
    .level_write_tail      (level_write_tail),
    .level_write_count     (level_write_count),
    .level_write_aggregate (level_write_aggregate),
    .level_head            (level_head),
    .level_tail            (level_tail),
    .level_count           (level_count),
    .level_aggregate       (level_aggregate),
    .bank0_ce              (bank0_ce),
    .bank0_we              (bank0_we),
    .bank0_addr            (bank0_addr),
    .bank0_wdata           (bank0_wdata),
    .bank0_rdata           (bank0_rdata),
    .bank1_ce              (bank1_ce),
    .bank1_we              (bank1_we),
    .bank1_addr            (bank1_addr),
    .bank1_wdata           (bank1_wdata),
    .bank1_rdata           (bank1_rdata),
    .alloc_slot            (alloc_slot),
    .take_valid            (take_valid),
    .take_slot             (take_slot),
    .free_valid            (free_valid),
    .free_slot             (free_slot),
    .read_capture          (read_capture),
    .read_flags_index      (read_flags_index),
    .used_read             (used_read),
    .prev_write            (prev_write),
    .prev_write_slot       (prev_write_slot),
    .prev_write_value      (prev_write_value),
    .prev_read             (prev_read),
    .flags_write           (flags_write),
    .flags_write_index     (flags_write_index),
    .flags_write_value     (flags_write_value),
    .flags_read            (flags_read),
    .fill_valid            (fill_valid),
    .fill_provider         (fill_provider),
    .fill_level            (fill_level),
    .fill_slot             (fill_slot),
    .fill_tag              (fill_tag),
    .fill_quantity         (fill_quantity),
    .fill_left             (fill_left),
    .fill_index            (fill_index),
    .done_valid            (done_valid),
    .done_status           (done_status),
    .done_filled           (done_filled),
    .done_cancelled        (done_cancelled),
    .done_fills            (done_fills),
    .ack_valid             (ack_valid),
    .ack_is_add            (ack_is_add),
    .ack_is_cancel         (ack_is_cancel),
    .ack_status            (ack_status),
    .given_tag             (given_tag),
    .resting_level         (resting_level),
    .resting_quantity      (resting_quantity),
    .level_size            (level_size),
    .msg_provider          (msg_provider),
    .msg_symbol            (msg_symbol),
    .msg_side              (msg_side),
    .msg_level             (msg_level),
    .msg_quantity          (msg_quantity),
    .msg_slot              (msg_slot),
    .msg_tag               (msg_tag),
    .msg_reference         (msg_reference),
    .msg_seq_number        (msg_seq_number),
    .indicator_valid       (indicator_valid),
    .indicator_side        (indicator_side),
    .indicator_mask        (indicator_mask),
    .tr_release            (tr_release),
    .md_release            (md_release)
  );

  // ---------------------------------------------------------------
  // Builders
  // ---------------------------------------------------------------

  wire         fill_push;
  wire [127:0] fill_word;
  wire         ack_push;
  wire [127:0] ack_word;
  wire         indicator_push;
  wire [15:0]  indicator_word;

  fill_builder u_fill_builder (
    .fill_valid       (fill_valid),
    .fill_provider    (fill_provider),
    .fill_level       (fill_level),
    .fill_slot        (fill_slot),
    .fill_tag         (fill_tag),
    .fill_quantity    (fill_quantity),
    .fill_left        (fill_left),
    .fill_index       (fill_index),
    .done_valid       (done_valid),
    .done_status      (done_status),
    .done_filled      (done_filled),
    .done_cancelled   (done_cancelled),
    .done_fills       (done_fills),
    .retail_provider  (msg_provider),
    .symbol           (msg_symbol),
    .retail_side      (msg_side),
    .retail_level     (msg_level),
    .reference        (msg_reference),
    .seq_number       (msg_seq_number),
    .push             (fill_push),
    .word             (fill_word),
    .ev_fill          (ev_fill),
    .ev_fill_quantity (ev_fill_quantity),
    .ev_retail_done   (ev_retail_done),
    .ev_reject        (ev_done_reject)
  );

  ack_builder u_ack_builder (
    .ack_valid        (ack_valid),
    .is_add           (ack_is_add),
    .is_cancel        (ack_is_cancel),
    .status           (ack_status),
    .provider         (msg_provider),
    .symbol           (msg_symbol),
    .side             (msg_side),
    .level            (msg_level),
    .quantity         (msg_quantity),
    .slot             (msg_slot),
    .tag              (msg_tag),
    .reference        (msg_reference),
    .seq_number       (msg_seq_number),
    .given_tag        (given_tag),
    .resting_level    (resting_level),
    .resting_quantity (resting_quantity),
    .level_size       (level_size),
    .push             (ack_push),
    .word             (ack_word),
    .ev_add_ok        (ev_add_ok),
    .ev_cancel_ok     (ev_cancel_ok),
    .ev_reject        (ev_ack_reject)
  );

  indicator_builder u_indicator_builder (
    .indicator_valid (indicator_valid),
    .symbol          (msg_symbol),
    .side            (indicator_side),
    .mask            (indicator_mask),
    .push            (indicator_push),
    .word            (indicator_word),
    .ev_indicator    (ev_indicator)
  );

  // ---------------------------------------------------------------
  // Output queues at the east edge
  // ---------------------------------------------------------------

  wire [4:0] tr_reserve;

  // worst case of the message, reserved the cycle after acceptance
  assign tr_reserve = ~message_valid ? 5'd0 : (is_retail ? RETAIL_WORDS : 5'd1);

  output_queue #(
    .WIDTH       (128),
    .DEPTH       (16),
    .COUNT_WIDTH (5),
    .INDEX_WIDTH (4)
  ) u_tr_queue (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .push          (fill_push | ack_push),
    .push_data     (fill_push ? fill_word : ack_word),
    .reserve       (tr_reserve),
    .release_count (tr_release),
    .credits       (tr_credits),
    .out_valid     (tr_valid),
    .out_ready     (tr_ready),
    .out_data      (tr_data)
  );

  output_queue #(
    .WIDTH       (16),
    .DEPTH       (4),
    .COUNT_WIDTH (3),
    .INDEX_WIDTH (2)
  ) u_md_queue (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .push          (indicator_push),
    .push_data     (indicator_word),
    .reserve       ({2'd0, message_valid}),
    .release_count ({2'd0, md_release}),
    .credits       (md_credits),
    .out_valid     (md_valid),
    .out_ready     (md_ready),
    .out_data      (md_data)
  );

endmodule

// ----------------------------------------------------------------
// axi_regs.v
// AXI4-Lite slave, control registers and event counters
// ----------------------------------------------------------------

module axi_regs #(
  parameter SWEEP_DEPTH = 8
) (
  input          clk_axi,
  input          axi_rst_n,
  input          clk_core,
  input          core_rst_n,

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

  output         ctrl_enable,
  output         ctrl_retail_halt,
  output         ctrl_add_halt,
  output [127:0] symbol_halt,

  input          ev_retail_done,
  input          ev_add_ok,
  input          ev_cancel_ok,
  input          ev_reject,
  input          ev_fill,
  input  [15:0]  ev_fill_quantity,
  input          ev_indicator,
  input          ev_stall,
  input  [9:0]   resting_orders
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam [3:0]  INDEX_ID              = 4'd0;
  localparam [3:0]  INDEX_CTRL            = 4'd1;
  localparam [3:0]  INDEX_CLEAR           = 4'd2;
  localparam [3:0]  INDEX_STATUS          = 4'd3;
  localparam [3:0]  INDEX_HALT0           = 4'd4;
  localparam [3:0]  INDEX_HALT1           = 4'd5;
  localparam [3:0]  INDEX_HALT2           = 4'd6;
  localparam [3:0]  INDEX_HALT3           = 4'd7;
  localparam [3:0]  INDEX_RETAIL_COUNT    = 4'd8;
  localparam [3:0]  INDEX_ADD_COUNT       = 4'd9;
  localparam [3:0]  INDEX_CANCEL_COUNT    = 4'd10;
  localparam [3:0]  INDEX_REJECT_COUNT    = 4'd11;
  localparam [3:0]  INDEX_FILL_COUNT      = 4'd12;
  localparam [3:0]  INDEX_FILL_QUANTITY   = 4'd13;
  localparam [3:0]  INDEX_INDICATOR_COUNT = 4'd14;
  localparam [3:0]  INDEX_STALL_COUNT     = 4'd15;

  localparam [1:0]  RESP_OKAY             = 2'b00;
  localparam [1:0]  RESP_SLVERR           = 2'b10;
  localparam [1:0]  RESP_DECERR           = 2'b11;

  localparam [31:0] ID_VALUE              = 32'h5250_0001 + SWEEP_DEPTH * 256;

  // Byte merge under the write strobes
  function [31:0] merge_bytes;
    input [31:0] value;
    input [31:0] data;
    input [3:0]  strobe;
    reg   [31:0] mask;
    begin
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      merge_bytes = (value & ~mask) | (data & mask);
    end
  endfunction

  // ----------------------------------------------------------------
  // Write channels
  // ----------------------------------------------------------------

  reg        awready;
  reg        wready;
  reg        bvalid;
  reg [1:0]  bresp;
  reg        have_address;
  reg        have_data;
  reg [3:0]  write_index;
  reg [1:0]  write_response;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;

  // A write commits one cycle after both channels are held
  wire       address_taken = axi_awvalid & awready;
  wire       data_taken = axi_wvalid & wready;
  wire       commit = have_address & have_data;

  wire       have_address_next = address_taken | (have_address & ~commit);
  wire       have_data_next = data_taken | (have_data & ~commit);
  wire       bvalid_next = commit | (bvalid & ~axi_bready);

  // Write address decode
  wire       write_listed = (axi_awaddr[11:6] == 6'd0) & (axi_awaddr[1:0] == 2'd0);
  wire [3:0] write_target = axi_awaddr[5:2];
  wire       write_allowed = (write_target == INDEX_CTRL) | (write_target == INDEX_CLEAR) | (write_target[3:2] == 2'b01);
  wire [1:0] write_decode = ~write_listed ? RESP_DECERR : (write_allowed ? RESP_OKAY : RESP_SLVERR);

  always @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      have_address <= 1'b0;
      have_data <= 1'b0;
    end else begin
      awready <= ~(have_address_next | bvalid_next);
      wready <= ~(have_data_next | bvalid_next);
      bvalid <= bvalid_next;
      have_address <= have_address_next;
      have_data <= have_data_next;
      if (commit)
        bresp <= write_response;
    end
  end

  // Held address and data
  always @(posedge clk_axi) begin
    if (address_taken) begin
      write_index <= write_target;
      write_response <= write_decode;
    end
    if (data_taken) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // ----------------------------------------------------------------
  // Register file
  // ----------------------------------------------------------------

  reg [2:0]   ctrl;
  reg [127:0] halt;
  reg         clear_request;

  wire        write_ok = commit & (write_response == RESP_OKAY);
  wire        ctrl_write = write_ok & (write_index == INDEX_CTRL) & write_strobe[0];
  wire        clear_write = write_ok & (write_index == INDEX_CLEAR) & write_strobe[0] & write_data[0];
  wire        halt_write = write_ok & (write_index[3:2] == 2'b01);

  always @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      ctrl <= 3'd0;
      halt <= 128'd0;
      clear_request <= 1'b0;
    end else begin
      clear_request <= clear_write;
      if (ctrl_write)
        ctrl <= write_data[2:0];
      if (halt_write && write_index[1:0] == 2'd0)
        halt[31:0] <= merge_bytes(halt[31:0], write_data, write_strobe);
      if (halt_write && write_index[1:0] == 2'd1)
        halt[63:32] <= merge_bytes(halt[63:32], write_data, write_strobe);
      if (halt_write && write_index[1:0] == 2'd2)
        halt[95:64] <= merge_bytes(halt[95:64], write_data, write_strobe);
      if (halt_write && write_index[1:0] == 2'd3)
        halt[127:96] <= merge_bytes(halt[127:96], write_data, write_strobe);
    end
  end

  assign ctrl_enable = ctrl[0];
  assign ctrl_retail_halt = ctrl[1];
  assign ctrl_add_halt = ctrl[2];
  assign symbol_halt = halt;

  // ----------------------------------------------------------------
  // Counter clear into the core
  // ----------------------------------------------------------------

  // clear_request spans two clk_core cycles, and only its rising edge is
  // taken. clear_seen has no reset, so that a request still high at the end
  // of a core reset does not act after it.
  reg clear_seen;
  reg counter_clear;

  always @(posedge clk_core) begin
    clear_seen <= clear_request;
  end

  always @(posedge clk_core) begin
    if (!core_rst_n)
      counter_clear <= 1'b0;
    else
      counter_clear <= clear_request & ~clear_seen;
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------

  reg  [6:0]   event_strobe;
  reg  [15:0]  fill_step;
  wire [127:0] steps;
  wire [255:0] counts;

  always @(posedge clk_core) begin
    event_strobe <= {ev_stall, ev_indicator, ev_fill, ev_reject, ev_cancel_ok, ev_add_ok, ev_retail_done};
    fill_step <= ev_fill_quantity & {16{ev_fill}};
  end

  // One step per counter, RETAIL_COUNT in the low bits
  assign steps = {
    15'd0, event_strobe[6],
    15'd0, event_strobe[5],
    fill_step,
    15'd0, event_strobe[4],
    15'd0, event_strobe[3],
    15'd0, event_strobe[2],
    15'd0, event_strobe[1],
    15'd0, event_strobe[0]
  };

  // The clear selects after the adder, off the carry path. Events of the
  // clear cycle are kept.
  genvar number;
  generate
    for (number = 0; number < 8; number = number + 1) begin : counter
      wire [15:0] step = steps[16 * number +: 16];
      reg  [31:0] count;

      always @(posedge clk_core) begin
        if (!core_rst_n)
          count <= 32'd0;
        else if (counter_clear)
          count <= {16'd0, step};
        else
          count <= count + {16'd0, step};
      end

      assign counts[32 * number +: 32] = count;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read channels
  // ----------------------------------------------------------------

  reg        arready;
  reg        rvalid;
  reg [31:0] rdata;
  reg [1:0]  rresp;
  reg [31:0] read_value;

  wire       address_read = axi_arvalid & arready;
  wire       rvalid_next = address_read | (rvalid & ~axi_rready);

  wire       read_listed = (axi_araddr[11:6] == 6'd0) & (axi_araddr[1:0] == 2'd0);
  wire [3:0] read_target = axi_araddr[5:2];

  // Counters read 0 while the core is in reset, from its first cycle on.
  wire       read_shown = read_listed & (core_rst_n | ~read_target[3]);

  // Counters are sampled straight from clk_core. With the clocks in phase
  // this is a single-cycle path, and the value is the count just before
  // the address handshake.
  always @(*) begin
    read_value = 32'd0;
    case (read_target)
      INDEX_ID:              read_value = ID_VALUE;
      INDEX_CTRL:            read_value = {29'd0, ctrl};
      INDEX_CLEAR:           read_value = 32'd0;
      INDEX_STATUS:          read_value = {22'd0, resting_orders};
      INDEX_HALT0:           read_value = halt[31:0];
      INDEX_HALT1:           read_value = halt[63:32];
      INDEX_HALT2:           read_value = halt[95:64];
      INDEX_HALT3:           read_value = halt[127:96];
      INDEX_RETAIL_COUNT:    read_value = counts[31:0];
      INDEX_ADD_COUNT:       read_value = counts[63:32];
      INDEX_CANCEL_COUNT:    read_value = counts[95:64];
      INDEX_REJECT_COUNT:    read_value = counts[127:96];
      INDEX_FILL_COUNT:      read_value = counts[159:128];
      INDEX_FILL_QUANTITY:   read_value = counts[191:160];
      INDEX_INDICATOR_COUNT: read_value = counts[223:192];
      INDEX_STALL_COUNT:     read_value = counts[255:224];
    endcase
  end

  always @(posedge clk_axi) begin
    if (!axi_rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= 32'd0;
      rresp <= RESP_OKAY;
    end else begin
      arready <= ~rvalid_next;
      rvalid <= rvalid_next;
      if (address_read) begin
        rdata <= read_value & {32{read_shown}};
        rresp <= read_listed ? RESP_OKAY : RESP_DECERR;
      end
    end
  end

  // ----------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------

  // Handshake outputs are also gated by the reset, which asserts
  // asynchronously, so that they are low from the start of a reset
  // rather than from its first clk_axi edge.
  assign axi_awready = awready & axi_rst_n;
  assign axi_wready = wready & axi_rst_n;
  assign axi_bvalid = bvalid & axi_rst_n;
  assign axi_bresp = bresp;
  assign axi_arready = arready & axi_rst_n;
  assign axi_rvalid = rvalid & axi_rst_n;
  assign axi_rdata = rdata;
  assign axi_rresp = rresp;

endmodule

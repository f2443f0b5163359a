// ----------------------------------------------------------------
// reset_tb.sv
// Four-state reset testbench of umtata_rpi
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_tb;

  // ================================================================
  // Settings
  // ================================================================

  localparam real CORE_HIGH    = 0.556;
  localparam real CORE_LOW     = 0.555;
  localparam real CORE_PERIOD  = CORE_HIGH + CORE_LOW;
  localparam int  CORE_RESET   = 4;
  localparam int  AXI_RESET    = 4;
  localparam int  IDLE_CYCLES  = 16;
  localparam int  WAIT_CYCLES  = 200;
  localparam int  LIMIT_CYCLES = 2000;

  localparam bit [11:0] CTRL_ADDRESS    = 12'h004;
  localparam bit [11:0] SUSPEND_ADDRESS = 12'h040;

  localparam bit [2:0] WORD_FILL        = 3'd1;
  localparam bit [2:0] WORD_RETAIL_DONE = 3'd2;
  localparam bit [2:0] WORD_ADD_ACK     = 3'd3;

  // ================================================================
  // Ports and design
  // ================================================================

  logic         clk_core    = 0;
  logic         clk_axi     = 0;
  logic         rst_core_n  = 1;
  logic         rst_axi_n   = 1;
  logic         gw_valid    = 0;
  wire          gw_ready;
  logic [95:0]  gw_data     = '0;
  wire          tr_valid;
  logic         tr_ready    = 0;
  wire  [127:0] tr_data;
  wire          md_valid;
  logic         md_ready    = 0;
  wire  [15:0]  md_data;
  logic         axi_awvalid = 0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_wvalid  = 0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  wire          axi_bvalid;
  logic         axi_bready  = 0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  logic [11:0]  axi_araddr  = '0;
  wire          axi_rvalid;
  logic         axi_rready  = 0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         scan_en     = 0;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;

  umtata_rpi dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .gw_valid    (gw_valid),
    .gw_ready    (gw_ready),
    .gw_data     (gw_data),
    .tr_valid    (tr_valid),
    .tr_ready    (tr_ready),
    .tr_data     (tr_data),
    .md_valid    (md_valid),
    .md_ready    (md_ready),
    .md_data     (md_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  // clk_axi toggles in the same step as each clk_core rise, as the
  // divided clock does on the chip.
  initial begin
    forever begin
      #(CORE_LOW);
      clk_core = 1;
      clk_axi  = ~clk_axi;
      #(CORE_HIGH);
      clk_core = 0;
    end
  end

  int core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ================================================================
  // Reporting
  // ================================================================

  string step_name = "start";
  int    failures  = 0;

  function automatic void fail(string why);
    failures++;
    $display("RESET-TB ERROR %s (step %s, cycle %0d, %t)", why, step_name, core_cycle, $realtime);
    if (failures >= 20) begin
      $display("RESET-TB FAIL after %0d errors", failures);
      $fatal(1, "reset testbench failed");
    end
  endfunction

  // ================================================================
  // Control outputs
  // ================================================================

  // The controls are masked by the synchronized resets, so they are
  // checked from the moment the resets assert. They must be 0 until two
  // edges after each release, and known from then on.
  bit core_checked = 0;
  bit axi_checked  = 0;
  bit core_zero    = 0;
  bit axi_zero     = 0;

  wire [2:0] core_controls = {gw_ready, tr_valid, md_valid};
  wire [4:0] axi_controls  = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  function automatic void check_controls(string when);
    if (core_checked) begin
      if ($isunknown(gw_ready)) fail($sformatf("gw_ready is %b %s", gw_ready, when));
      if ($isunknown(tr_valid)) fail($sformatf("tr_valid is %b %s", tr_valid, when));
      if ($isunknown(md_valid)) fail($sformatf("md_valid is %b %s", md_valid, when));
      if (core_zero && core_controls !== 3'b000)
        fail($sformatf("core controls {gw_ready, tr_valid, md_valid} = %b in reset", core_controls));
    end
    if (axi_checked) begin
      if ($isunknown(axi_awready)) fail($sformatf("axi_awready is %b %s", axi_awready, when));
      if ($isunknown(axi_wready))  fail($sformatf("axi_wready is %b %s", axi_wready, when));
      if ($isunknown(axi_bvalid))  fail($sformatf("axi_bvalid is %b %s", axi_bvalid, when));
      if ($isunknown(axi_arready)) fail($sformatf("axi_arready is %b %s", axi_arready, when));
      if ($isunknown(axi_rvalid))  fail($sformatf("axi_rvalid is %b %s", axi_rvalid, when));
      if (axi_zero && axi_controls !== 5'b00000)
        fail($sformatf("AXI controls {awready, wready, bvalid, arready, rvalid} = %b in reset", axi_controls));
    end
  endfunction

  // sampled mid-cycle and just before each rise
  always @(negedge clk_core) begin
    check_controls("after the falling edge");
    #(CORE_LOW - 0.010);
    check_controls("before the rising edge");
  end

  // ================================================================
  // Output words
  // ================================================================

  int tr_words       = 0;
  int md_words       = 0;
  int add_acks       = 0;
  int fills          = 0;
  int retail_dones   = 0;
  int filled_total   = 0;

  always @(posedge clk_core) begin
    if (core_checked && tr_valid === 1'b1 && tr_ready === 1'b1) begin
      tr_words++;
      $display("RESET-TB tr word %h at cycle %0d", tr_data, core_cycle);
      if ($isunknown(tr_data[127:122]))
        fail("type or status of a trade-reporting word is unknown");
      else if (tr_data[124:122] != 3'd0)
        fail($sformatf("trade-reporting word with status %0d", tr_data[124:122]));
      else begin
        case (tr_data[127:125])
          WORD_ADD_ACK:     add_acks++;
          WORD_FILL:        begin fills++; filled_total += tr_data[89:74]; end
          WORD_RETAIL_DONE: retail_dones++;
          default:          fail($sformatf("trade-reporting word of type %0d", tr_data[127:125]));
        endcase
      end
    end
    if (core_checked && md_valid === 1'b1 && md_ready === 1'b1) begin
      md_words++;
      $display("RESET-TB md word %h at cycle %0d", md_data, core_cycle);
    end
  end

  // ================================================================
  // Stimulus tasks
  // ================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.100;
  endtask

  task automatic axi_cycles(int count);
    repeat (count) @(posedge clk_axi);
    #0.100;
  endtask

  // Readies come from registers, so the value seen just after an edge
  // is the one that the next edge samples.
  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    int  waited;
    bit  address_taken;
    bit  data_taken;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_awvalid = 1;
    axi_wvalid  = 1;
    waited = 0;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      axi_cycles(1);
      if (address_taken) axi_awvalid = 0;
      if (data_taken)    axi_wvalid  = 0;
      if (++waited > WAIT_CYCLES) begin
        fail("AXI write never taken");
        return;
      end
    end
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      axi_cycles(1);
      if (++waited > WAIT_CYCLES) begin
        fail("no AXI write response");
        return;
      end
    end
    if (axi_bresp !== 2'b00) fail($sformatf("AXI write response %b", axi_bresp));
    axi_cycles(1);
  endtask

  task automatic axi_read(bit [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    bit taken;
    axi_araddr  = address;
    axi_arvalid = 1;
    axi_rready  = 1;
    waited      = 0;
    do begin
      taken = axi_arready === 1'b1;
      axi_cycles(1);
      if (++waited > WAIT_CYCLES) begin
        fail("AXI read never taken");
        break;
      end
    end while (!taken);
    axi_arvalid = 0;
    waited = 0;
    while (axi_rvalid !== 1'b1) begin
      axi_cycles(1);
      if (++waited > WAIT_CYCLES) begin
        fail("no AXI read data");
        break;
      end
    end
    data     = axi_rdata;
    response = axi_rresp;
    axi_cycles(1);
    axi_rready = 0;
  endtask

  task automatic send_message(bit [95:0] word);
    int waited;
    bit taken;
    gw_data  = word;
    gw_valid = 1;
    waited   = 0;
    do begin
      taken = gw_ready === 1'b1;
      core_cycles(1);
      if (++waited > WAIT_CYCLES) begin
        fail("gateway word never taken");
        break;
      end
    end while (!taken);
    gw_valid = 0;
    gw_data  = '0;
  endtask

  function automatic bit [95:0] message(bit [3:0] opcode, bit [7:0] provider, bit [6:0] symbol,
                                        bit side, bit [2:0] level, bit [15:0] quantity,
                                        bit [15:0] minimum, bit [31:0] reference);
    return {opcode, provider, symbol, side, level, quantity, minimum, reference, 9'd0};
  endfunction

  // ================================================================
  // Sequence
  // ================================================================

  int          axi_phase        = 0;
  real         asserted_at      = 0.0;
  bit          read_suspend     = 0;
  logic [31:0] suspend_value;
  logic [1:0]  suspend_response;

  initial begin
    void'($value$plusargs("axi_phase=%d", axi_phase));
    read_suspend = $test$plusargs("read_suspend");
    $timeformat(-9, 3, " ns", 0);

    // Start from an unknown state with no reset, so that every
    // register, latch and memory word of the design is unknown.
    step_name = "power-up";
    core_cycles(3);
    if (axi_phase != 0) core_cycles(1);

    // Both resets assert together just after a clk_core rise, and
    // each is held for exactly its minimum low time.
    step_name = "reset";
    asserted_at = $realtime;
    rst_core_n  = 0;
    rst_axi_n   = 0;
    #0.010;
    core_checked = 1;
    axi_checked  = 1;
    core_zero    = 1;
    axi_zero     = 1;
    fork
      begin
        #(asserted_at + CORE_RESET * CORE_PERIOD - $realtime);
        rst_core_n = 1;
        repeat (2) @(posedge clk_core);
        #0.100;
        core_zero = 0;
      end
      begin
        #(asserted_at + AXI_RESET * 2 * CORE_PERIOD - $realtime);
        rst_axi_n = 1;
        repeat (2) @(posedge clk_axi);
        #0.100;
        axi_zero = 0;
      end
    join

    step_name = "idle";
    core_cycles(IDLE_CYCLES);

    // Release 1.1 only: SUSPEND must read exactly 0 once the resets are
    // released, before any write, since a known but nonzero value would
    // suspend a provider without a failing control output.
    if (read_suspend) begin
      step_name = "suspend read";
      axi_read(SUSPEND_ADDRESS, suspend_value, suspend_response);
      if (suspend_response !== 2'b00 || suspend_value !== 32'd0)
        fail($sformatf("SUSPEND reads %h with response %b after reset", suspend_value, suspend_response));
    end

    // Traffic: enable, one add on the sell side, then a retail buy that
    // sweeps it with the pool memory still unknown. The sinks were not
    // ready until now, so no output register was cleared by a transfer.
    step_name = "enable";
    tr_ready   = 1;
    md_ready   = 1;
    axi_bready = 1;
    axi_rready = 1;
    axi_write(CTRL_ADDRESS, 32'h1);

    step_name = "add";
    send_message(message(4'd2, 8'd5, 7'd17, 1'b1, 3'd3, 16'd100, 16'd10, 32'h0000_0a01));
    core_cycles(12);

    step_name = "retail";
    send_message(message(4'd1, 8'd9, 7'd17, 1'b0, 3'd0, 16'd100, 16'd0, 32'h0000_0a02));
    core_cycles(40);

    // A symbol-side that nothing has written since the reset, so its
    // walk plan comes from the reset flags alone.
    step_name = "empty retail";
    send_message(message(4'd1, 8'd9, 7'd90, 1'b1, 3'd0, 16'd50, 16'd0, 32'h0000_0a03));
    core_cycles(40);

    step_name = "drain";
    core_cycles(IDLE_CYCLES);

    if (add_acks != 1 || fills != 1 || retail_dones != 2 || filled_total != 100)
      fail($sformatf("expected one ADD_ACK, one FILL of 100 and two RETAIL_DONE, saw %0d, %0d (%0d) and %0d",
                     add_acks, fills, filled_total, retail_dones));
    if (md_words != 2)
      fail($sformatf("expected 2 indicator words, saw %0d", md_words));

    if (failures == 0) begin
      $display("RESET-TB PASS axi_phase %0d, %0d cycles, %0d trade-reporting and %0d indicator words%s",
               axi_phase, core_cycle, tr_words, md_words, read_suspend ? ", SUSPEND 0 after reset" : "");
      $finish;
    end
    $display("RESET-TB FAIL with %0d errors", failures);
    $fatal(1, "reset testbench failed");
  end

  initial begin
    #(LIMIT_CYCLES * CORE_PERIOD);
    $display("RESET-TB FAIL time limit reached in step %s", step_name);
    $fatal(1, "reset testbench timed out");
  end

endmodule

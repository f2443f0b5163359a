--- a/tb/reset_timing_tb.sv
+++ b/tb/reset_timing_tb.sv
@@ -0,0 +1,513 @@
+// ----------------------------------------------------------------
+// reset_timing_tb.sv
+// AXI4-Lite reset against a gateway message, timed
+// ----------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+module reset_timing_tb;
+
+  // ----------------------------------------------------------------
+  // Register map and words
+  // ----------------------------------------------------------------
+  localparam bit [11:0] A_CTRL    = 12'h004;
+  localparam bit [11:0] A_SUSPEND = 12'h040;
+
+  localparam bit [31:0] CTRL_VALUE    = 32'h0000_0001;
+  localparam bit [31:0] SUSPEND_VALUE = 32'h0000_0103;
+
+  localparam int SYMBOL    = 5;
+  localparam int LEVEL     = 7;
+  localparam int HEAD      = 2;
+  localparam int SUSPENDED = 3;
+  localparam int MEMBER    = 9;
+  localparam int QUANTITY  = 100;
+
+  localparam bit [3:0] OP_RETAIL = 4'd1;
+  localparam bit [3:0] OP_ADD    = 4'd2;
+
+  localparam bit [2:0] W_FILL        = 3'd1;
+  localparam bit [2:0] W_RETAIL_DONE = 3'd2;
+  localparam bit [2:0] W_ADD_ACK     = 3'd3;
+
+  localparam bit [1:0] OKAY = 2'b00;
+
+  // Cycle 0 of the message is the clk_core cycle from E, so a wait of
+  // this many cycles covers the RETAIL_DONE word (cycle 14) and any
+  // indicator word (cycle 24 at the latest).
+  localparam int ANSWER_CYCLES = 30;
+  localparam int AXI_LIMIT     = 40;
+
+  // ----------------------------------------------------------------
+  // Ports and design
+  // ----------------------------------------------------------------
+  logic         clk_core    = 0;
+  logic         clk_axi     = 0;
+  logic         rst_core_n  = 0;
+  logic         rst_axi_n   = 0;
+  logic         gw_valid    = 0;
+  wire          gw_ready;
+  logic [95:0]  gw_data     = '0;
+  wire          tr_valid;
+  logic         tr_ready    = 1;
+  wire  [127:0] tr_data;
+  wire          md_valid;
+  logic         md_ready    = 1;
+  wire  [15:0]  md_data;
+  logic         axi_awvalid = 0;
+  wire          axi_awready;
+  logic [11:0]  axi_awaddr  = '0;
+  logic         axi_wvalid  = 0;
+  wire          axi_wready;
+  logic [31:0]  axi_wdata   = '0;
+  logic [3:0]   axi_wstrb   = '0;
+  wire          axi_bvalid;
+  logic         axi_bready  = 1;
+  wire  [1:0]   axi_bresp;
+  logic         axi_arvalid = 0;
+  wire          axi_arready;
+  logic [11:0]  axi_araddr  = '0;
+  wire          axi_rvalid;
+  logic         axi_rready  = 1;
+  wire  [31:0]  axi_rdata;
+  wire  [1:0]   axi_rresp;
+  logic         scan_en     = 0;
+  logic [7:0]   scan_in     = '0;
+  wire  [7:0]   scan_out;
+
+  umtata_rpi dut (
+    .clk_core    (clk_core),
+    .clk_axi     (clk_axi),
+    .rst_core_n  (rst_core_n),
+    .rst_axi_n   (rst_axi_n),
+    .gw_valid    (gw_valid),
+    .gw_ready    (gw_ready),
+    .gw_data     (gw_data),
+    .tr_valid    (tr_valid),
+    .tr_ready    (tr_ready),
+    .tr_data     (tr_data),
+    .md_valid    (md_valid),
+    .md_ready    (md_ready),
+    .md_data     (md_data),
+    .axi_awvalid (axi_awvalid),
+    .axi_awready (axi_awready),
+    .axi_awaddr  (axi_awaddr),
+    .axi_wvalid  (axi_wvalid),
+    .axi_wready  (axi_wready),
+    .axi_wdata   (axi_wdata),
+    .axi_wstrb   (axi_wstrb),
+    .axi_bvalid  (axi_bvalid),
+    .axi_bready  (axi_bready),
+    .axi_bresp   (axi_bresp),
+    .axi_arvalid (axi_arvalid),
+    .axi_arready (axi_arready),
+    .axi_araddr  (axi_araddr),
+    .axi_rvalid  (axi_rvalid),
+    .axi_rready  (axi_rready),
+    .axi_rdata   (axi_rdata),
+    .axi_rresp   (axi_rresp),
+    .scan_en     (scan_en),
+    .scan_in     (scan_in),
+    .scan_out    (scan_out)
+  );
+
+  // ----------------------------------------------------------------
+  // Clocks
+  // ----------------------------------------------------------------
+  // clk_axi changes with every clk_core rise, as the divided clock
+  // does. Both stay low while clocks_on is 0, as they are at the start.
+  bit clocks_on = 0;
+
+  initial begin
+    forever begin
+      #0.5;
+      if (clocks_on) begin
+        clk_core = 1;
+        clk_axi  = ~clk_axi;
+      end
+      #0.5;
+      clk_core = 0;
+    end
+  end
+
+  // ----------------------------------------------------------------
+  // Output monitor
+  // ----------------------------------------------------------------
+  logic [127:0] tr_words[$];
+  logic [15:0]  md_words[$];
+  bit           watching = 0;
+  bit           unknown[string];
+
+  always @(posedge clk_core) begin
+    if (watching) begin
+      if (tr_valid === 1'b1) tr_words.push_back(tr_data);
+      else if (tr_valid !== 1'b0) unknown["tr_valid"] = 1;
+      if (md_valid === 1'b1) md_words.push_back(md_data);
+      else if (md_valid !== 1'b0) unknown["md_valid"] = 1;
+      if ($isunknown(gw_ready)) unknown["gw_ready"] = 1;
+      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
+        unknown["an AXI4-Lite ready or valid"] = 1;
+    end
+  end
+
+  // ----------------------------------------------------------------
+  // Words
+  // ----------------------------------------------------------------
+  int reference = 0;
+
+  function automatic bit [95:0] gateway_word(bit [3:0] opcode, int provider, int side, int level,
+                                             int quantity, int minimum);
+    reference++;
+    return {opcode, 8'(provider), 7'(SYMBOL), 1'(side), 3'(level), 16'(quantity), 16'(minimum),
+            32'(reference), 9'd0};
+  endfunction
+
+  function automatic string show(logic [127:0] w);
+    if ($isunknown(w)) return $sformatf("word with X %h", w);
+    case (w[127:125])
+      W_FILL:        return $sformatf("FILL provider %0d qty %0d left %0d", w[121:114], w[89:74], w[73:58]);
+      W_RETAIL_DONE: return $sformatf("RETAIL_DONE status %0d filled %0d cancelled %0d", w[124:122],
+                                      w[89:74], w[73:58]);
+      W_ADD_ACK:     return $sformatf("ADD_ACK provider %0d status %0d", w[121:114], w[124:122]);
+      default:       return $sformatf("word type %0d status %0d", w[127:125], w[124:122]);
+    endcase
+  endfunction
+
+  // ----------------------------------------------------------------
+  // Drivers
+  // ----------------------------------------------------------------
+  string problem = "";
+
+  function automatic void note(string why);
+    problem = problem == "" ? why : {problem, "; ", why};
+  endfunction
+
+  function automatic void note_unknowns();
+    foreach (unknown[name]) note($sformatf("X on %s", name));
+    unknown.delete();
+  endfunction
+
+  // The clk_core fall just after a clk_axi rise
+  task automatic axi_slot();
+    do @(negedge clk_core); while (clk_axi !== 1'b1);
+  endtask
+
+  task automatic axi_write(bit [11:0] address, bit [31:0] data);
+    bit address_done = 0;
+    bit data_done = 0;
+    int cycles = 0;
+    axi_slot();
+    axi_awvalid = 1;
+    axi_awaddr  = address;
+    axi_wvalid  = 1;
+    axi_wdata   = data;
+    axi_wstrb   = 4'hf;
+    while (!(address_done && data_done) && cycles < AXI_LIMIT) begin
+      @(posedge clk_axi);
+      cycles++;
+      if (axi_awvalid && axi_awready === 1'b1) address_done = 1;
+      if (axi_wvalid && axi_wready === 1'b1) data_done = 1;
+      @(negedge clk_core);
+      if (address_done) axi_awvalid = 0;
+      if (data_done) axi_wvalid = 0;
+    end
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    while (cycles < AXI_LIMIT) begin
+      @(posedge clk_axi);
+      cycles++;
+      if (axi_bvalid === 1'b1) begin
+        if (axi_bresp !== OKAY) note($sformatf("write of 0x%03h answered %b", address, axi_bresp));
+        return;
+      end
+    end
+    note($sformatf("write of 0x%03h not answered", address));
+  endtask
+
+  task automatic axi_read(bit [11:0] address, output logic [31:0] data);
+    int cycles = 0;
+    data = 'x;
+    axi_slot();
+    axi_arvalid = 1;
+    axi_araddr  = address;
+    while (axi_arvalid && cycles < AXI_LIMIT) begin
+      @(posedge clk_axi);
+      cycles++;
+      if (axi_arready === 1'b1) begin
+        @(negedge clk_core);
+        axi_arvalid = 0;
+      end
+    end
+    axi_arvalid = 0;
+    while (cycles < AXI_LIMIT) begin
+      @(posedge clk_axi);
+      cycles++;
+      if (axi_rvalid === 1'b1) begin
+        data = axi_rdata;
+        if (axi_rresp !== OKAY) note($sformatf("read of 0x%03h answered %b", address, axi_rresp));
+        return;
+      end
+    end
+    note($sformatf("read of 0x%03h not answered", address));
+  endtask
+
+  task automatic expect_register(bit [11:0] address, bit [31:0] value, string name);
+    logic [31:0] data;
+    axi_read(address, data);
+    if ($isunknown(data)) note($sformatf("%s reads %h", name, data));
+    else if (data !== value) note($sformatf("%s reads 0x%03h, not 0x%03h", name, data, value));
+  endtask
+
+  // Offers a word from the next clk_core fall and waits for its
+  // answer, which must be the only trade-reporting word.
+  task automatic send(bit [95:0] word, output logic [127:0] answer);
+    int cycles = 0;
+    tr_words.delete();
+    @(negedge clk_core);
+    gw_valid = 1;
+    gw_data  = word;
+    do begin
+      @(posedge clk_core);
+      cycles++;
+    end while (gw_ready !== 1'b1 && cycles < ANSWER_CYCLES);
+    @(negedge clk_core);
+    gw_valid = 0;
+    repeat (ANSWER_CYCLES) @(negedge clk_core);
+    answer = tr_words.size() == 1 ? tr_words[0] : 'x;
+  endtask
+
+  // ----------------------------------------------------------------
+  // Bring-up
+  // ----------------------------------------------------------------
+  // Both resets assert with the clocks stopped, because release 2.2
+  // clears its registers from the asynchronous reset outputs, which
+  // would otherwise change near a clock edge somewhere in the block.
+  // They are released 0.75 ns after a clk_core edge and 1.25 ns after
+  // a clk_axi edge at the ports. The clocks reach the synchronizers 0.2
+  // to 0.4 ns after the port edges, so each release lands about halfway
+  // between two of them.
+  task automatic bring_up();
+    logic [127:0] answer;
+    watching = 0;
+    if (clocks_on) begin
+      do @(negedge clk_core); while (clk_axi !== 1'b0);
+      clocks_on = 0;
+    end
+    #2;
+    rst_core_n  = 0;
+    rst_axi_n   = 0;
+    gw_valid    = 0;
+    axi_awvalid = 0;
+    axi_wvalid  = 0;
+    axi_arvalid = 0;
+    #2;
+    clocks_on = 1;
+    repeat (12) @(negedge clk_core);
+
+    @(posedge clk_core);
+    #0.75 rst_core_n = 1;
+    @(posedge clk_axi);
+    #1.25 rst_axi_n = 1;
+    repeat (12) @(negedge clk_core);
+    watching = 1;
+
+    // Control registers and the two resting orders. SUSPEND is written
+    // after the adds, since it would halt the add of its provider.
+    axi_write(A_CTRL, CTRL_VALUE);
+    repeat (8) @(negedge clk_core);
+    send(gateway_word(OP_ADD, HEAD, 1, LEVEL, QUANTITY, 1), answer);
+    if (answer[127:122] !== {W_ADD_ACK, 3'd0}) note($sformatf("first add answered %s", show(answer)));
+    send(gateway_word(OP_ADD, SUSPENDED, 1, LEVEL, QUANTITY, 1), answer);
+    if (answer[127:122] !== {W_ADD_ACK, 3'd0}) note($sformatf("second add answered %s", show(answer)));
+    axi_write(A_SUSPEND, SUSPEND_VALUE);
+    expect_register(A_SUSPEND, SUSPEND_VALUE, "SUSPEND");
+    expect_register(A_CTRL, CTRL_VALUE, "CTRL");
+    repeat (8) @(negedge clk_core);
+    tr_words.delete();
+    md_words.delete();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Meeting of the reset and the message
+  // ----------------------------------------------------------------
+  // The word passes on the clk_core edge E, which is also a clk_axi
+  // edge, and rst_axi_n falls offset_ps from E at the ports. E is taken
+  // LEAD_PS after a clk_axi edge, so that the fall can come early enough
+  // for the registers' clear to land on E or before it.
+  localparam int LEAD_PS = 8000;
+
+  realtime edge_e = 0;
+  string   outcome = "";
+
+  // The engine copies SUSPEND on the clk_core edge after E. Its flops drive
+  // QN only, so the value read is inverted.
+  function automatic logic [8:0] engine_suspend();
+    return ~{dut.\u_engine.m_suspend_enable$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[7]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[6]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[5]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[4]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[3]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[2]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[1]$_DFFE_PP_ .QN,
+             dut.\u_engine.m_suspend_provider[0]$_DFFE_PP_ .QN};
+  endfunction
+
+  function automatic logic ctrl_enable();
+    return ~dut.\u_axi_regs.ctrl[0]$_DFFE_PP_ .QN;
+  endfunction
+
+  task automatic meet(bit add_case, int offset_ps);
+    bit [95:0]  word;
+    bit         taken;
+    logic [8:0] copy;
+    int         fills;
+
+    word = add_case ? gateway_word(OP_ADD, HEAD, 1, LEVEL, QUANTITY, 1)
+                    : gateway_word(OP_RETAIL, MEMBER, 0, 0, QUANTITY, 0);
+    @(posedge clk_axi);
+    edge_e = $realtime + LEAD_PS / 1000.0;
+    fork
+      #((LEAD_PS + offset_ps) / 1000.0) rst_axi_n = 0;
+    join_none
+    #(LEAD_PS / 1000.0 - 0.5);
+    gw_valid = 1;
+    gw_data  = word;
+
+    // A clear of CTRL before E turns gw_ready off, and the word is then
+    // not taken. The ports sample the flops before E reaches them.
+    @(posedge clk_core);
+    if ($realtime != edge_e) note("edge E lost");
+    taken = gw_ready === 1'b1;
+    if (gw_ready === 1'b0 && ctrl_enable() !== 1'b0)
+      note($sformatf("gw_ready 0 on E with ENABLE %b", ctrl_enable()));
+    else if (gw_ready !== 1'b0 && gw_ready !== 1'b1)
+      note($sformatf("gw_ready %b on E", gw_ready));
+    @(negedge clk_core);
+    gw_valid = 0;
+
+    // The engine clock lags the ports, so its copy is read a cycle late.
+    repeat (2) @(negedge clk_core);
+    copy = engine_suspend();
+    repeat (ANSWER_CYCLES - 2) @(negedge clk_core);
+
+    // Outcome
+    note_unknowns();
+    foreach (md_words[i])
+      note($sformatf("indicator word %h", md_words[i]));
+    if (!taken) begin
+      outcome = "not taken";
+      foreach (tr_words[i]) note(show(tr_words[i]));
+    end else begin
+      outcome = $sformatf("SUSPEND 0x%03h", copy);
+      if (copy !== SUSPEND_VALUE[8:0] && copy !== 9'd0) note($sformatf("engine took SUSPEND 0x%03h", copy));
+      fills = 0;
+      foreach (tr_words[i]) begin
+        logic [127:0] w;
+        w = tr_words[i];
+        if ($isunknown(w)) note(show(w));
+        else if (add_case) begin
+          if (w[127:125] != W_ADD_ACK || w[124:122] != 0 || w[121:114] != HEAD)
+            note(show(w));
+        end else if (w[127:125] == W_FILL) begin
+          fills++;
+          if (w[121:114] != HEAD || w[89:74] != QUANTITY) note(show(w));
+        end else if (w[127:125] == W_RETAIL_DONE) begin
+          if (w[124:122] != 0 || w[89:74] != QUANTITY) note(show(w));
+        end else note(show(w));
+      end
+      if (tr_words.size() != (add_case ? 1 : 2) || (!add_case && fills != 1))
+        note($sformatf("%0d words, %0d fills", tr_words.size(), fills));
+    end
+
+    // Registers once the reset is over, held at least 4 clk_axi cycles
+    wait (rst_axi_n === 1'b0);
+    repeat (5) @(posedge clk_axi);
+    #1.25 rst_axi_n = 1;
+    repeat (6) @(posedge clk_axi);
+    expect_register(A_CTRL, 0, "CTRL after the reset");
+    expect_register(A_SUSPEND, 0, "SUSPEND after the reset");
+    note_unknowns();
+  endtask
+
+  // ----------------------------------------------------------------
+  // Sweep
+  // ----------------------------------------------------------------
+  int    first_ps = -7500;
+  int    last_ps  = 500;
+  int    step_ps  = 5;
+  string cases    = "both";
+
+  // Counts of the outcomes of one case
+  int took_value[string];
+  int took_clear[string];
+  int not_taken[string];
+
+  initial begin
+    int    runs;
+    int    failed;
+    bit    part;
+    bit    missed;
+    string name;
+
+    void'($value$plusargs("first_ps=%d", first_ps));
+    void'($value$plusargs("last_ps=%d", last_ps));
+    void'($value$plusargs("step_ps=%d", step_ps));
+    void'($value$plusargs("cases=%s", cases));
+    part = $test$plusargs("part");
+    if (step_ps <= 0 || last_ps < first_ps || first_ps <= -LEAD_PS)
+      $fatal(1, "RESET-TIMING FAIL: bad sweep %0d to %0d ps in steps of %0d ps", first_ps, last_ps, step_ps);
+    if (cases != "both" && cases != "retail" && cases != "add")
+      $fatal(1, "RESET-TIMING FAIL: unknown cases '%s'", cases);
+
+    runs = 0;
+    failed = 0;
+    missed = 0;
+    for (int add_case = 0; add_case < 2; add_case++) begin
+      if (cases == (add_case ? "retail" : "add")) continue;
+      name = add_case ? "add" : "retail";
+      took_value[name] = 0;
+      took_clear[name] = 0;
+      not_taken[name] = 0;
+      for (int offset = first_ps; offset <= last_ps; offset += step_ps) begin
+        realtime start;
+        start = $realtime;
+        edge_e = 0;
+        outcome = "";
+        problem = "";
+        bring_up();
+        note_unknowns();
+        if (problem != "") problem = {"bring-up: ", problem};
+        else meet(add_case, offset);
+        runs++;
+        if (problem != "") failed++;
+        if (outcome == "not taken") not_taken[name]++;
+        else if (outcome == $sformatf("SUSPEND 0x%03h", SUSPEND_VALUE[8:0])) took_value[name]++;
+        else if (outcome == "SUSPEND 0x000") took_clear[name]++;
+        $display("RESET-TIMING %s offset %0d ps %s run %0d to %0d ps E %0d ps%s%s", name, offset,
+                 problem == "" ? "ok" : "FAIL", longint'(start * 1000), longint'($realtime * 1000),
+                 longint'(edge_e * 1000), outcome == "" ? "" : {", ", outcome},
+                 problem == "" ? "" : {": ", problem});
+      end
+    end
+
+    // Both whole values must be taken, or the window misses the clear.
+    // A part of a split sweep leaves this to its caller.
+    foreach (not_taken[name]) begin
+      $display("RESET-TIMING SUMMARY %s: SUSPEND 0x%03h at %0d offsets, 0x000 at %0d, not taken at %0d",
+               name, SUSPEND_VALUE[8:0], took_value[name], took_clear[name], not_taken[name]);
+      if (!part && (took_value[name] == 0 || took_clear[name] == 0)) begin
+        $display("RESET-TIMING %s: the sweep does not meet the clear of SUSPEND", name);
+        missed = 1;
+      end
+    end
+
+    if (failed == 0 && !missed) begin
+      $display("RESET-TIMING BENCH PASS: %0d offsets", runs);
+      $finish;
+    end
+    $display("RESET-TIMING BENCH FAIL: %0d of %0d offsets%s", failed, runs, missed ? ", clear not met" : "");
+    $fatal(1, "reset timing sweep failed");
+  end
+
+endmodule

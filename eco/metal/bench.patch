--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -43,6 +43,10 @@
   localparam int C_STALL     = 7;
   localparam int COUNTERS    = 8;
 
+  // POOL_FULL adds, tracked like a counter for STATUS.FULL_SEEN
+  localparam int C_FULL      = COUNTERS;
+  localparam int TRACKED     = COUNTERS + 1;
+
   // ----------------------------------------------------------------
   // Gateway word fields
   // ----------------------------------------------------------------
@@ -740,13 +744,18 @@
   // Each counted event is known to fall between its earliest and its
   // latest clk_core edge. A clear or a core reset acts somewhere in a
   // window of edges. A read is checked against the events that surely
-  // and that possibly fell between the last clear and the read.
+  // and that possibly fell between the last clear and the read. A stall
+  // run marked maybe lies where CTRL.ENABLE is not known, inside an AXI
+  // reset, and counts towards the upper bound alone. FULL_SEEN is judged
+  // from the POOL_FULL adds between the last clear and the read, which a
+  // preload leaves alone.
   class counter_event;
     int     counter;
     longint weight;
     longint first;
     longint last;
     bit     span;      // stall run: one count on each edge from first to last
+    bit     maybe;
     bit     dead;
   endclass
 
@@ -755,19 +764,20 @@
     longint stop;
     bit     sure;
     bit     reset;
+    bit     preload;
     longint released;
-    longint base[COUNTERS] = '{default: 0};
+    longint base[TRACKED] = '{default: 0};
   endclass
 
   class counter_model;
     counter_event events[int];
     int           next_id;
     clear_window  windows[$];
-    counter_event stall_run;
+    counter_event stall_run[2];
 
     function new();
       next_id = 0;
-      stall_run = null;
+      stall_run = '{null, null};
     endfunction
 
     function int add_event(int counter, longint weight, longint first);
@@ -778,6 +788,7 @@
       e.first = first;
       e.last = NEVER;
       e.span = 0;
+      e.maybe = 0;
       e.dead = 0;
       events[next_id] = e;
       next_id++;
@@ -788,19 +799,23 @@
       if (events.exists(id)) events[id].last = at;
     endfunction
 
-    function void stall(longint at);
-      if (stall_run != null) if (stall_run.last == at - 1) begin
-        stall_run.last = at;
+    function void stall(longint at, bit maybe = 0);
+      counter_event run;
+      run = stall_run[maybe];
+      if (run != null) if (run.last == at - 1) begin
+        run.last = at;
         return;
       end
-      stall_run = new();
-      stall_run.counter = C_STALL;
-      stall_run.weight = 1;
-      stall_run.first = at;
-      stall_run.last = at;
-      stall_run.span = 1;
-      stall_run.dead = 0;
-      events[next_id] = stall_run;
+      run = new();
+      run.counter = C_STALL;
+      run.weight = 1;
+      run.first = at;
+      run.last = at;
+      run.span = 1;
+      run.maybe = maybe;
+      run.dead = 0;
+      stall_run[maybe] = run;
+      events[next_id] = run;
       next_id++;
     endfunction
 
@@ -811,6 +826,7 @@
       c.stop = stop;
       c.sure = sure;
       c.reset = reset;
+      c.preload = 0;
       c.released = NEVER;
       windows.push_back(c);
     endfunction
@@ -818,13 +834,14 @@
     // Events still open at a core reset belong to killed messages.
     function void core_reset(longint at);
       foreach (events[id]) if (events[id].last == NEVER) events[id].dead = 1;
-      stall_run = null;
+      stall_run = '{null, null};
       open_window(at, NEVER, 1, 1);
     endfunction
 
     // Counters set from outside on one edge, a clear to the given values
     function void preload(longint at, bit [31:0] values[COUNTERS]);
       open_window(at, at, 1, 0);
+      windows[$].preload = 1;
       foreach (values[i]) windows[$].base[i] = values[i];
     endfunction
 
@@ -857,14 +874,17 @@
       low = 0;
       high = 0;
 
-      // read inside a core reset
+      // read inside a core reset, where FULL_SEEN is not judged
       foreach (windows[i]) begin
-        if (windows[i].reset && windows[i].start <= addr_edge - 4 && windows[i].released > data_edge)
+        if (windows[i].reset && windows[i].start <= addr_edge - 4 && windows[i].released > data_edge) begin
+          if (counter == C_FULL) high = 1;
           return;
+        end
       end
 
       // last possible and last sure clear
       foreach (windows[i]) begin
+        if (counter == C_FULL && windows[i].preload) continue;
         if (windows[i].start <= data_edge && windows[i].stop > surely_after) begin
           surely_after = windows[i].stop;
           surely_base = windows[i].base[counter];
@@ -881,7 +901,7 @@
         e = events[id];
         if (e.counter != counter || e.dead) continue;
         if (e.span) begin
-          low  += overlap(e.first, e.last, surely_after + 1, cut);
+          if (!e.maybe) low += overlap(e.first, e.last, surely_after + 1, cut);
           high += overlap(e.first, e.last, possibly_after, data_edge);
         end else begin
           if (e.first > surely_after && e.last <= cut) low += e.weight;
@@ -900,7 +920,7 @@
       start = -1;
       keep = -1;
       foreach (windows[i])
-        if (windows[i].sure && windows[i].stop < at) begin
+        if (windows[i].sure && !windows[i].preload && windows[i].stop < at) begin
           start = windows[i].start;
           keep = i;
         end
--- a/tb/umtata_rpi_tb.sv
+++ b/tb/umtata_rpi_tb.sv
@@ -18,7 +18,8 @@
   localparam bit [11:0] A_HALT0  = 12'h010;
   localparam bit [11:0] A_COUNT0  = 12'h020;
   localparam bit [11:0] A_SUSPEND = 12'h040;
-  localparam bit [31:0] ID_VALUE  = 32'h5250_0000 + DEPTH * 256 + 2;
+  localparam bit [31:0] ID_VALUE  = 32'h5250_0000 + DEPTH * 256 + 3;
+  localparam bit [31:0] FULL_SEEN = 32'h0001_0000;
 
   localparam bit [1:0] OKAY   = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
@@ -114,6 +115,9 @@
   // Run control
   // ----------------------------------------------------------------
   string  test_name   = "workload";
+  string  also_name   = "";
+  string  test_now    = "workload";
+  bit     first_done  = 0;
   int     seed        = 1;
   real    period_ns   = 1.111;
   longint cycle       = 0;
@@ -123,7 +127,7 @@
   bit     tests_ready = 0;
 
   function automatic void fail(string why);
-    $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_name, cycle);
+    $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_now, cycle);
     $fatal(1, "BENCH FAIL");
   endfunction
 
@@ -148,6 +152,11 @@
   // ----------------------------------------------------------------
   longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;
 
+  function automatic void seed_random();
+    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
+    if (rng_state == 0) rng_state = 1;
+  endfunction
+
   function automatic bit [31:0] rnd();
     rng_state ^= rng_state << 13;
     rng_state ^= rng_state >> 7;
@@ -302,6 +311,27 @@
   int     axi_resets     = 0;
 
   // ----------------------------------------------------------------
+  // CTRL.ENABLE as STALL_COUNT judges each cycle
+  // ----------------------------------------------------------------
+  // A CTRL write takes effect for the cycle that ends on the first
+  // clk_axi edge that samples its axi_bvalid high. stall_gate is -1 from
+  // the fall of rst_axi_n until a few edges after its rise, where the
+  // value is not known.
+  int     stall_gate      = 0;
+  int     gate_next       = 0;
+  bit     gate_pending    = 0;
+  longint gate_zero_from  = -1;
+  longint gate_changed_at = -1;
+  bit     stalled_before  = 0;
+  longint stalls_counted  = 0;
+  longint stalls_unsure   = 0;
+  int     gate_turns[2]    = '{0, 0};
+  int     stalled_turns[2] = '{0, 0};
+  bit     valid_held      = 0;
+  int     valid_lapses    = 0;
+  longint room_stalls     = 0;
+
+  // ----------------------------------------------------------------
   // Driven values, applied on the falling clk_core edge
   // ----------------------------------------------------------------
   logic         n_gw_valid    = 0;
@@ -745,8 +775,10 @@
           e.events.push_back(counters.add_event(C_RETAIL, 1, m.accepted));
           if (e.status != S_OK) e.events.push_back(counters.add_event(C_REJECT, 1, m.accepted));
         end
-        T_ADD_ACK:
+        T_ADD_ACK: begin
           e.events.push_back(counters.add_event(e.status == S_OK ? C_ADD : C_REJECT, 1, m.accepted));
+          if (e.status == S_POOL_FULL) e.events.push_back(counters.add_event(C_FULL, 1, m.accepted));
+        end
         T_CANCEL_ACK:
           e.events.push_back(counters.add_event(e.status == S_OK ? C_CANCEL : C_REJECT, 1, m.accepted));
         default:
@@ -967,8 +999,14 @@
       end
       if (c.index < 0) begin
         status_bounds(c, lo, hi);
-        if (c.value < lo || c.value > hi)
-          fail($sformatf("STATUS read %0d, resting orders were %0d to %0d", c.value, lo, hi));
+        if (c.value[9:0] < lo || c.value[9:0] > hi)
+          fail($sformatf("STATUS read %0d resting orders, they were %0d to %0d", c.value[9:0], lo, hi));
+        counters.bounds(C_FULL, c.addr_edge, c.data_edge, lo, hi);
+        if (c.value[16] && hi == 0)
+          fail($sformatf("STATUS read %h, FULL_SEEN set with no POOL_FULL add since the last clear", c.value));
+        if (!c.value[16] && lo > 0)
+          fail($sformatf("STATUS read %h, FULL_SEEN clear after %0d POOL_FULL adds since the last clear",
+                         c.value, lo));
       end else begin
         // The bounds are counts, and the counter holds them modulo 2^32.
         counters.bounds(c.index, c.addr_edge, c.data_edge, lo, hi);
@@ -988,6 +1026,27 @@
   endfunction
 
   // ----------------------------------------------------------------
+  // ENABLE for the stall counter
+  // ----------------------------------------------------------------
+  function automatic void gate_edge();
+    if (gate_zero_from >= 0 && cycle >= gate_zero_from) begin
+      stall_gate = 0;
+      gate_zero_from = -1;
+    end
+    if (clk_axi && gate_pending && rst_axi_n === 1'b1 && axi_bvalid === 1'b1) begin
+      if (stall_gate >= 0 && stall_gate != gate_next) gate_changed_at = cycle;
+      stall_gate = gate_next;
+      gate_pending = 0;
+    end
+  endfunction
+
+  function automatic void stall_seen();
+    if (stall_gate != 0) counters.stall(cycle, stall_gate < 0);
+    if (stall_gate > 0) stalls_counted++;
+    if (stall_gate < 0) stalls_unsure++;
+  endfunction
+
+  // ----------------------------------------------------------------
   // Core-side edge
   // ----------------------------------------------------------------
   bit           p_tr_hold  = 0;
@@ -1067,7 +1126,7 @@
       if (gw_ready !== 1'b0 || tr_valid !== 1'b0 || md_valid !== 1'b0)
         fail($sformatf("gw_ready %b tr_valid %b md_valid %b on edge %0d after core reset",
                        gw_ready, tr_valid, md_valid, core_rel_edges));
-      if (gw_valid) counters.stall(cycle);
+      if (gw_valid) stall_seen();
       return;
     end
     if ($isunknown({gw_ready, tr_valid, md_valid}))
@@ -1078,6 +1137,7 @@
       if (last_accept >= 0 && cycle - last_accept < (last_opcode == OP_RETAIL ? RETAIL_GAP : OTHER_GAP))
         fail($sformatf("gw_ready high %0d cycles after a message of opcode %0d", cycle - last_accept, last_opcode));
       if (enable_can(cycle) == 2'b01) fail("gw_ready high while CTRL.ENABLE is 0");
+      if (stall_gate == 0) fail("gw_ready high in a cycle that follows CTRL.ENABLE at 0");
     end
     // A registered ready cannot know when the next word comes, so in a paced
     // section it must be high on every edge from the earliest the spacing allows.
@@ -1088,8 +1148,18 @@
         fail($sformatf("gw_ready low %0d cycles after a message of opcode %0d, gw_valid %b",
                        cycle - last_accept, last_opcode, gw_valid));
     end
+    // changes of ENABLE, and whether the last cycle at 1 or the first at 1 stalled
+    if (cycle == gate_changed_at && stall_gate >= 0) begin
+      gate_turns[stall_gate]++;
+      if (stall_gate == 0 ? stalled_before : (gw_valid && !gw_ready)) stalled_turns[stall_gate]++;
+    end
+    stalled_before = gw_valid && !gw_ready;
+    if (valid_held && !gw_valid) valid_lapses++;
+    if (gw_valid && !gw_ready && stall_gate == 1 && last_accept >= 0 &&
+        cycle - last_accept >= (last_opcode == OP_RETAIL ? RETAIL_GAP : OTHER_GAP))
+      room_stalls++;
     if (gw_valid && !gw_ready) begin
-      counters.stall(cycle);
+      stall_seen();
       stall_len++;
       if (stall_len > 6000) fail("gateway held off for 6000 cycles");
     end else begin
@@ -1202,6 +1272,7 @@
     bit [1:0]  resp;
     longint    addr_edge;
     longint    resp_edge;
+    longint    resp_rise  = -1;
   endclass
 
   axi_op       wr_q[$];
@@ -1257,6 +1328,10 @@
       end
       reg_record(r, cycle, NEVER, (reg_now[r] & ~m) | (wr_cur.data & m));
       wr_change = reg_hist[$];
+      if (r == 0) begin
+        gate_next = reg_now[0][ENABLE];
+        gate_pending = 1;
+      end
     end else if (wr_cur.addr == A_CLEAR && wr_cur.strb[0] && wr_cur.data[0]) begin
       counters.open_window(cycle, NEVER, 1, 0);
       wr_clear = counters.windows[$];
@@ -1288,7 +1363,8 @@
         c.addr_edge = rd_cur.addr_edge;
         c.data_edge = cycle;
         checks.push_back(c);
-        if (a == A_STATUS && axi_rdata[31:10] != 0) fail($sformatf("STATUS read %h, bits 31:10 set", axi_rdata));
+        if (a == A_STATUS && (axi_rdata & ~(FULL_SEEN | 32'h3ff)) != 0)
+          fail($sformatf("STATUS read %h, unused bits set", axi_rdata));
       end
     end
     rd_cur.rdata = axi_rdata;
@@ -1329,6 +1405,7 @@
     if (axi_awvalid && axi_awready) aw_taken = 1;
     if (axi_wvalid && axi_wready) w_taken = 1;
     if (wr_cur != null && aw_taken && w_taken && !wr_applied) write_taken();
+    if (axi_bvalid && wr_cur != null) if (wr_cur.resp_rise < 0) wr_cur.resp_rise = cycle;
     if (axi_bvalid && axi_bready) begin
       if ($isunknown(axi_bresp) || axi_bresp !== wr_cur.want_resp)
         fail($sformatf("write of %h to 0x%03h gave response %b, want %b", wr_cur.data, wr_cur.addr,
@@ -1373,7 +1450,10 @@
   // The registers are 0 from the edge after rst_axi_n rises. A write in
   // flight when it falls may have been applied or not until then.
   always @(negedge rst_axi_n) if (axi_armed) axi_reset_begin();
-  always @(posedge rst_axi_n) if (axi_armed) control.reset_rise(cycle);
+  always @(posedge rst_axi_n) if (axi_armed) begin
+    control.reset_rise(cycle);
+    gate_zero_from = cycle + 4;
+  end
 
   function automatic void axi_reset_begin();
     if (wr_cur != null) begin
@@ -1402,6 +1482,9 @@
     p_r_hold = 0;
     void'(control.reset_fall(cycle + 1));
     for (int r = 0; r < CONTROL_REGS; r++) reg_record(r, cycle, cycle, 0);
+    stall_gate = -1;
+    gate_pending = 0;
+    gate_zero_from = -1;
     n_awvalid = 0;
     n_wvalid = 0;
     n_bready = 0;
@@ -1757,6 +1840,7 @@
   // ----------------------------------------------------------------
   always @(posedge clk_core) begin
     cycle++;
+    gate_edge();
     core_edge();
     if (clk_axi) axi_edge();
     check_reads();
@@ -3201,7 +3285,7 @@
     bit [31:0] a;
 
     // ID revision and reset value
-    expect_read(A_ID, 32'h5250_0802);
+    expect_read(A_ID, 32'h5250_0803);
     expect_read(A_SUSPEND, 0);
 
     // unused bits and strobes
@@ -3714,9 +3798,373 @@
   endtask
 
   // ----------------------------------------------------------------
+  // FULL_SEEN
+  // ----------------------------------------------------------------
+  task automatic expect_full(bit want, int resting, string when);
+    bit [31:0] v;
+    axi_read(A_STATUS, v);
+    if (v !== (want ? FULL_SEEN : 0) + resting)
+      fail($sformatf("STATUS read %h %s, want FULL_SEEN %0d and %0d resting orders", v, when, want, resting));
+  endtask
+
+  // Adds on symbols sym to sym + 7 until every slot holds an order
+  task automatic fill_pool(int sym);
+    int count;
+    wait_idle();
+    count = SLOTS - model.resting;
+    for (int i = 0; i < count; i++) void'(send_add(i % 4, sym + i % 8, i % 2, i % 8, 10, 1));
+    wait_idle();
+  endtask
+
+  // Each step offers the POOL_FULL add one clk_core cycle later against
+  // the same CLEAR write. The clear acts on one edge between the write's
+  // handshake and the first edge that samples axi_bvalid high, so the add
+  // must be dropped where the handshake comes after its counting edge and
+  // kept where that first response edge comes at or before it.
+  localparam int FULL_STEPS = 16;
+
+  task automatic full_seen_sweep();
+    string dropped_at, kept_at;
+    int    dropped, kept;
+    dropped_at = "";
+    kept_at = "";
+    dropped = 0;
+    kept = 0;
+    for (int k = 0; k < FULL_STEPS; k++) begin
+      gw_item    g;
+      axi_op     op;
+      bit [31:0] rejects, status;
+      longint    counted, offset;
+      axi_write(A_CLEAR, 1);
+      tick(8);
+      expect_read(A_COUNT0 + 4 * C_REJECT, 0);
+      expect_full(0, SLOTS, "after a clear");
+
+      @(posedge clk_axi);
+      tick();
+      g = send(add_word(9, 60, 0, 3, 10, 1), k);
+      op = axi_op_new(1, A_CLEAR, 1, 4'hf, 4, 4);
+      axi_wait(op);
+      wait_idle();
+      expect_status(gw_ref(g.data), S_POOL_FULL);
+      axi_read(A_COUNT0 + 4 * C_REJECT, rejects);
+      axi_read(A_STATUS, status);
+
+      // the counting edge ends cycle 4 of the add
+      counted = g.accepted + 5;
+      offset = counted - op.resp_rise;
+      if (rejects > 1) fail($sformatf("REJECT_COUNT %0d after one POOL_FULL add and a clear", rejects));
+      if (status[16] !== rejects[0])
+        fail($sformatf("FULL_SEEN %0d with REJECT_COUNT %0d, the add counted on edge %0d, the clear handshake on %0d and its response first sampled on %0d",
+                       status[16], rejects, counted, op.addr_edge, op.resp_rise));
+      if (rejects == 0 && op.resp_rise <= counted)
+        fail($sformatf("clear dropped the add counted on edge %0d, though its response was first sampled on %0d",
+                       counted, op.resp_rise));
+      if (rejects == 1 && op.addr_edge > counted)
+        fail($sformatf("clear kept the add counted on edge %0d, though its handshake came on %0d",
+                       counted, op.addr_edge));
+      if (rejects == 0 && kept > 0)
+        fail($sformatf("clear dropped the add counted at offset %0d from its first response edge, though it kept one counted earlier",
+                       offset));
+      if (rejects == 0) begin
+        dropped++;
+        dropped_at = {dropped_at, $sformatf(" %0d", offset)};
+      end else begin
+        kept++;
+        kept_at = {kept_at, $sformatf(" %0d", offset)};
+      end
+    end
+    $display("FULL_SEEN sweep, counting edge against the clear's first response edge: dropped at%s, kept at%s",
+             dropped_at, kept_at);
+    if (dropped == 0 || kept == 0) fail("the clear sweep did not both keep and drop the POOL_FULL add");
+  endtask
+
+  task automatic test_full_seen();
+    order_t o;
+    power_up();
+    expect_full(0, 0, "after power-up");
+    fill_pool(20);
+    expect_full(0, SLOTS, "with the pool filled by adds");
+    full_seen_sweep();
+
+    // set, then kept through later messages, reads and writes
+    axi_write(A_CLEAR, 1);
+    tick(8);
+    void'(send_add(9, 61, 1, 2, 10, 1));
+    wait_idle();
+    expect_full(1, SLOTS, "after a POOL_FULL add");
+    for (int i = 0; i < 3; i++) begin
+      if (!pick_live(o)) fail("no resting order to cancel");
+      void'(send(cancel_word(o)));
+    end
+    void'(send_add(9, 61, 1, 2, 10, 1));
+    void'(send_retail(77, 20, 1, 0, 25));
+    void'(send(make_gw(0, 4, 61, 1, 0, 0, 0, new_ref())));
+    void'(send_add(9, 61, 1, 2, 10, 0));
+    wait_idle();
+    for (int i = 0; i < 4; i++) expect_full(1, model.resting, "through later messages and reads");
+    axi_write(A_CLEAR, 0);
+    axi_write(A_CLEAR, 1, 4'he);
+    axi_write(A_HALT0, 0);
+    tick(8);
+    expect_full(1, model.resting, "after CLEAR writes that leave bit 0 clear");
+    read_counters();
+
+    // rejects other than POOL_FULL, with the pool full
+    axi_write(A_CLEAR, 1);
+    tick(8);
+    fill_pool(20);
+    expect_full(0, SLOTS, "after a clear");
+    void'(send(make_gw(0, 4, 62, 1, 0, 0, 0, new_ref())));
+    void'(send(add_word(9, 62, 0, 3, 10, 0)));
+    void'(send(retail_word(1, 62, 0, 0, 0)));
+    void'(send(make_cancel(7, 62, 1, 300, 0, new_ref())));
+    wait_idle();
+    set_ctrl(1 | 4);
+    void'(send_add(9, 62, 0, 3, 10, 1));
+    wait_idle();
+    set_ctrl(1 | 2);
+    void'(send_retail(1, 62, 0, 0, 10));
+    wait_idle();
+    set_ctrl(1);
+    axi_write(A_HALT0 + 4, 32'h1 << (62 - 32));
+    tick(8);
+    void'(send_add(9, 62, 0, 3, 10, 1));
+    wait_idle();
+    axi_write(A_HALT0 + 4, 0);
+    set_suspend(9, 1);
+    void'(send_add(9, 63, 0, 3, 10, 1));
+    wait_idle();
+    axi_write(A_SUSPEND, 0);
+    tick(8);
+    expect_read(A_COUNT0 + 4 * C_REJECT, 8);
+    expect_full(0, SLOTS, "after rejects other than POOL_FULL");
+
+    // kept across AXI resets
+    void'(send_add(9, 61, 1, 2, 10, 1));
+    wait_idle();
+    expect_full(1, SLOTS, "after a POOL_FULL add");
+    axi_reset(4);
+    tick(4);
+    expect_full(1, SLOTS, "after an AXI reset");
+    expect_read(A_CTRL, 0);
+    axi_reset(9, 0.7);
+    tick(4);
+    expect_full(1, SLOTS, "after a second AXI reset");
+    set_ctrl(1);
+
+    // cleared by a core reset
+    core_reset(4);
+    wait_idle();
+    expect_full(0, 0, "after a core reset");
+    fill_pool(20);
+    void'(send_add(9, 61, 1, 2, 10, 1));
+    wait_idle();
+    expect_full(1, SLOTS, "after a POOL_FULL add");
+    core_reset(6, 0.6);
+    wait_idle();
+    expect_full(0, 0, "after a core reset");
+    read_counters();
+  endtask
+
+  // ----------------------------------------------------------------
+  // STALL_COUNT and ENABLE
+  // ----------------------------------------------------------------
+  // gw_valid is held high while ENABLE changes. STALL_COUNT, read while
+  // idle before and after each section, must rise by exactly the stalled
+  // cycles that the bench judged with ENABLE at 1.
+  int        stall_words  = 0;
+  bit        short_words  = 0;
+  longint    mark_counted = 0;
+  longint    mark_unsure  = 0;
+  bit [31:0] mark_value   = 0;
+
+  // Adds, retail orders that fill them and unknown opcodes on three symbols,
+  // or rejected words alone, which all keep the engine 4 cycles
+  function automatic bit [95:0] stall_word(int k);
+    if (short_words) case (k % 3)
+      0: return add_word(k % 8, 90 + k % 3, 1, k % 8, 5, 0);
+      1: return make_gw(0, 4, 90 + k % 3, 1, 0, 0, 0, new_ref());
+      default: return make_cancel(k % 8, 90 + k % 3, 1, 300 + k % 8, 0, new_ref());
+    endcase
+    case (k % 4)
+      0: return add_word(k % 8, 90 + k % 3, 1, k % 8, 5, 1);
+      1: return retail_word(k % 256, 90 + k % 3, 0, 0, 12);
+      2: return make_gw(0, 4, 90 + k % 3, 1, 0, 0, 0, new_ref());
+      default: return add_word(k % 8, 90 + k % 3, 1, k % 8, 7, 1);
+    endcase
+  endfunction
+
+  task automatic offer_tick(int n = 1);
+    repeat (n) begin
+      while (gw_q.size() < 2) begin
+        void'(send(stall_word(stall_words)));
+        stall_words++;
+      end
+      tick();
+    end
+  endtask
+
+  task automatic stall_section_start();
+    wait_idle();
+    axi_read(A_COUNT0 + 4 * C_STALL, mark_value);
+    mark_counted = stalls_counted;
+    mark_unsure = stalls_unsure;
+  endtask
+
+  // gw_valid held high from the next word taken
+  task automatic hold_valid();
+    longint taken;
+    taken = last_accept;
+    while (last_accept == taken) offer_tick();
+    valid_held = 1;
+  endtask
+
+  // Offered words taken and the engine idle again, with no word offered
+  task automatic drain();
+    valid_held = 0;
+    while (gw_q.size() != 0 || gw_cur != null) tick();
+    while (cycle - last_accept <= RETAIL_GAP) tick();
+  endtask
+
+  task automatic stall_section_end(string section);
+    bit [31:0] v, want;
+    valid_held = 0;
+    wait_idle();
+    axi_read(A_COUNT0 + 4 * C_STALL, v);
+    want = 32'(stalls_counted - mark_counted);
+    if (stalls_unsure != mark_unsure) fail($sformatf("ENABLE not known in every cycle %s", section));
+    if (valid_lapses != 0) fail($sformatf("gw_valid fell in %0d cycles %s", valid_lapses, section));
+    if (v - mark_value !== want)
+      fail($sformatf("STALL_COUNT rose by %0d %s, want %0d", v - mark_value, section, want));
+    $display("STALL_COUNT rose by %0d %s", want, section);
+  endtask
+
+  // CTRL write while words are offered, answered before it returns
+  task automatic offer_write(bit [31:0] value, int addr_delay, int data_delay, int resp_delay);
+    axi_op op;
+    op = axi_op_new(1, A_CTRL, value, 4'hf, addr_delay, data_delay, resp_delay);
+    while (!op.done) offer_tick();
+  endtask
+
+  task automatic test_stall_enable();
+    gate_turns = '{0, 0};
+    stalled_turns = '{0, 0};
+    power_up();
+
+    // ENABLE cleared at each offset after a word taken on either clk_axi
+    // phase, so that the first cycle at 0 lands on every cycle of a
+    // message, the cycle that takes the next word included
+    stall_section_start();
+    for (int offset = 0; offset < 24; offset++)
+      for (int phase = 1; phase <= 4; phase++) begin
+        short_words = (phase > 2);
+        drain();
+        @(posedge clk_axi);
+        tick(phase);
+        hold_valid();
+        offer_tick(offset);
+        offer_write(0, offset % 3, (offset / 3) % 3, offset % 4 - 1);
+        offer_tick((offset + phase) % 5);
+        offer_write(1, (offset + 1) % 3, offset % 2, (offset / 2) % 3 - 1);
+        hold_valid();
+      end
+    short_words = 0;
+    stall_section_end("while ENABLE toggles");
+
+    // short pulses of ENABLE at 1 and at 0
+    stall_section_start();
+    hold_valid();
+    for (int k = 0; k < 16; k++) begin
+      offer_write(k % 2, k % 2, (k / 2) % 2, k % 3 - 1);
+      offer_tick(k % 4);
+    end
+    offer_write(1, 0, 0, 0);
+    stall_section_end("with short ENABLE pulses");
+
+    // backpressure while enabled, then with ENABLE toggling
+    tr_low_pct = 40;
+    md_low_pct = 40;
+    burst_max = 30;
+    room_stalls = 0;
+    stall_section_start();
+    hold_valid();
+    offer_tick(600);
+    stall_section_end("with backpressure");
+    if (room_stalls == 0) fail("no cycle stalled for queue room with ENABLE at 1");
+    stall_section_start();
+    hold_valid();
+    for (int k = 0; k < 12; k++) begin
+      offer_tick(range(5, 40));
+      offer_write(0, range(0, 2), range(0, 2), range(-1, 2));
+      offer_tick(range(0, 20));
+      offer_write(1, range(0, 2), range(0, 2), range(-1, 2));
+    end
+    stall_section_end("with backpressure while ENABLE toggles");
+    tr_low_pct = 0;
+    md_low_pct = 0;
+
+    $display("ENABLE changed to 0 %0d times, %0d after a stalled cycle, and to 1 %0d times, %0d into a stalled cycle",
+             gate_turns[0], stalled_turns[0], gate_turns[1], stalled_turns[1]);
+    $display("%0d cycles stalled for queue room with ENABLE at 1", room_stalls);
+    if (stalled_turns[0] == 0 || stalled_turns[0] == gate_turns[0] ||
+        stalled_turns[1] == 0 || stalled_turns[1] == gate_turns[1])
+      fail("ENABLE changes did not meet both stalled and free cycles in each direction");
+    read_counters();
+  endtask
+
+  // ----------------------------------------------------------------
+  // ID revision
+  // ----------------------------------------------------------------
+  task automatic expect_id(string when);
+    bit [31:0] v;
+    axi_read(A_ID, v);
+    if (v[7:0] !== 8'd3) fail($sformatf("ID revision %0d %s, want 3", v[7:0], when));
+    if (v !== ID_VALUE) fail($sformatf("ID read %h %s, want %h", v, when, ID_VALUE));
+  endtask
+
+  task automatic test_revision();
+    bit [31:0] v;
+    axi_op     w, r;
+    power_up();
+    expect_id("after power-up");
+    for (int k = 0; k < 4; k++) axi_read(A_ID, v, k % 3, k - 1);
+
+    // writes to ID, alone and beside a read
+    axi_write(A_ID, 32'h0000_0002);
+    expect_id("after a write to ID");
+    @(posedge clk_axi);
+    w = axi_op_new(1, A_ID, 32'hffff_ffff);
+    r = axi_op_new(0, A_ID);
+    axi_wait(w);
+    axi_wait(r);
+    expect_id("after a write to ID beside a read");
+
+    // resets
+    axi_reset(4);
+    tick(4);
+    expect_id("after an AXI reset");
+    fork
+      core_reset(40);
+      begin
+        tick(10);
+        expect_id("during a core reset");
+      end
+    join
+    wait_idle();
+    expect_id("after a core reset");
+    set_ctrl(1);
+  endtask
+
+  // ----------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------
-  task automatic finish_run();
+  function automatic bit ran(string name);
+    return test_name == name || also_name == name;
+  endfunction
+
+  // Traffic stopped and the counters judged
+  task automatic end_test();
     gen_mode = 0;
     axi_mode = 0;
     tr_low_pct = 0;
@@ -3724,7 +4172,11 @@
     wait_idle();
     read_counters();
     wait_idle();
-    if ((test_name == "workload" || test_name == "limits") && cap_returns == 0)
+  endtask
+
+  task automatic finish_run();
+    end_test();
+    if ((ran("workload") || ran("limits")) && cap_returns == 0)
       fail("no level size came back under the cap");
     if (lat_count > 0) begin
       $display("FIGURE retail_latency_max_cycles %0d", lat_max);
@@ -3738,7 +4190,7 @@
              suspend_halts, suspend_skips, suspend_held, suspend_before, suspend_after);
     $display("%0d messages taken inside an AXI reset, %0d AXI resets of the minimum length and %0d longer in random states",
              reset_taken, reset_short, reset_long);
-    if ((test_name == "random" || test_name == "suspend") && (suspend_halts == 0 || suspend_skips == 0 || suspend_held == 0))
+    if ((ran("random") || ran("suspend")) && (suspend_halts == 0 || suspend_skips == 0 || suspend_held == 0))
       fail("no add halted, no resting order skipped or no message decided by SUSPEND");
     if (sram_probed) begin
       sram_judge();
@@ -3752,17 +4204,36 @@
     $finish;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    trace = $test$plusargs("trace");
-    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
-    if (rng_state == 0) rng_state = 1;
-    foreach (sram_want[i]) begin
-      sram_want[i] = SRAM_IDLE;
-      sram_from[i] = -1;
+  // The test named by +also follows the first from a new power-up, on an
+  // even cycle so that clk_axi has the phase of its own run, with the
+  // run's seed again, the traffic settings at rest and a watchdog of its
+  // own. The scoreboard and the counts of the report carry on.
+  task automatic test_done();
+    if (also_name == "" || first_done) begin
+      finish_run();
+      return;
     end
-    case (test_name)
+    end_test();
+    paced = 0;
+    burst_max = 1;
+    suspend_pct = 0;
+    if (cycle % 2 != 0) tick();
+    seed_random();
+    cycle_limit += cycle;
+    $display("test %s done at cycle %0d, test %s follows", test_name, cycle, also_name);
+    test_now = also_name;
+    first_done = 1;
+  endtask
+
+  // Waits until the named test may start, and tells whether it runs
+  task automatic test_due(string name, output bit due);
+    wait (tests_ready);
+    due = ran(name);
+    if (due && name != test_name) wait (first_done);
+  endtask
+
+  function automatic bit known_test(string name);
+    case (name)
       "workload",
       "random",
       "limits",
@@ -3773,101 +4244,159 @@
       "registers",
       "wraps",
       "suspend",
-      "ordering":
-        tests_ready = 1;
+      "ordering",
+      "full_seen",
+      "stall_enable",
+      "revision":
+        return 1;
       default:
-        fail($sformatf("unknown test %s", test_name));
+        return 0;
     endcase
+  endfunction
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("also=%s", also_name));
+    void'($value$plusargs("seed=%d", seed));
+    trace = $test$plusargs("trace");
+    test_now = test_name;
+    seed_random();
+    foreach (sram_want[i]) begin
+      sram_want[i] = SRAM_IDLE;
+      sram_from[i] = -1;
+    end
+    if (!known_test(test_name)) fail($sformatf("unknown test %s", test_name));
+    if (also_name != "" && !known_test(also_name)) fail($sformatf("unknown test %s after %s", also_name, test_name));
+    if (also_name == test_name) fail($sformatf("test %s named twice", test_name));
+    tests_ready = 1;
   end
 
   // Each test runs in a process of its own, so that the simulator compiles
   // it as a separate function. One process that called every test took
   // up to nine minutes to compile.
   initial begin
-    wait (tests_ready);
-    if (test_name == "workload") begin
+    bit due;
+    test_due("workload", due);
+    if (due) begin
       test_workload();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "random") begin
+    bit due;
+    test_due("random", due);
+    if (due) begin
       test_random();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "limits") begin
+    bit due;
+    test_due("limits", due);
+    if (due) begin
       test_limits();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "corners") begin
+    bit due;
+    test_due("corners", due);
+    if (due) begin
       test_corners();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "stalls") begin
+    bit due;
+    test_due("stalls", due);
+    if (due) begin
       test_stalls();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "resets") begin
+    bit due;
+    test_due("resets", due);
+    if (due) begin
       test_resets();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "minreset") begin
+    bit due;
+    test_due("minreset", due);
+    if (due) begin
       test_minreset();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "registers") begin
+    bit due;
+    test_due("registers", due);
+    if (due) begin
       test_registers();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "wraps") begin
+    bit due;
+    test_due("wraps", due);
+    if (due) begin
       test_wraps();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "suspend") begin
+    bit due;
+    test_due("suspend", due);
+    if (due) begin
       test_suspend();
-      finish_run();
+      test_done();
     end
   end
 
   initial begin
-    wait (tests_ready);
-    if (test_name == "ordering") begin
+    bit due;
+    test_due("ordering", due);
+    if (due) begin
       test_ordering();
-      finish_run();
+      test_done();
+    end
+  end
+
+  initial begin
+    bit due;
+    test_due("full_seen", due);
+    if (due) begin
+      test_full_seen();
+      test_done();
+    end
+  end
+
+  initial begin
+    bit due;
+    test_due("stall_enable", due);
+    if (due) begin
+      test_stall_enable();
+      test_done();
+    end
+  end
+
+  initial begin
+    bit due;
+    test_due("revision", due);
+    if (due) begin
+      test_revision();
+      test_done();
     end
   end
 

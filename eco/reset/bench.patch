--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -610,9 +610,13 @@
   // sees a write sees every write before it, and once a message has surely
   // seen a write every later message sees it too. An AXI reset is open
   // from the edge after rst_axi_n falls to the last edge before it rises.
-  // A message taken there sees each register, on its own, at a value it
-  // could have had or at 0, and one taken after it sees 0 until the
-  // register is written. ENABLE may stay 1 only to edge enable_last.
+  // The registers clear on the third clk_axi edge after the fall at the
+  // earliest, edge clear_at, and a message taken before it sees them as
+  // outside a reset. One taken from there to the rise sees each register,
+  // on its own, at a value it could have had or at 0, and one taken after
+  // it sees 0 until the register is written. ENABLE may stay 1 only to
+  // edge enable_last, the eighth clk_core edge after the fall, which a
+  // clear on the fourth clk_axi edge allows.
   localparam int CONTROL_REGS = 6;
   localparam int CONTROL_CTRL = 0;
   localparam int CONTROL_SUSPEND = 5;
@@ -627,6 +631,7 @@
     longint    first;
     longint    last;
     longint    enable_last;
+    longint    clear_at;
   endclass
 
   class control_history;
@@ -645,15 +650,17 @@
       e.first = first;
       e.last = NEVER;
       e.enable_last = NEVER;
+      e.clear_at = NEVER;
       next_order++;
       entries.push_back(e);
       return e;
     endfunction
 
-    function control_entry reset_fall(longint first);
+    function control_entry reset_fall(longint first, longint clear_at);
       control_entry e;
       e = write(-1, first, 0, 0);
-      e.enable_last = first + 15;
+      e.enable_last = first + 7;
+      e.clear_at = clear_at;
       return e;
     endfunction
 
@@ -664,8 +671,9 @@
 
     // Register files that a message taken at edge t may see, oldest
     // first, with the order of the last write that each holds (-1 for
-    // none). in_reset tells that t lies in an open AXI reset, where the
-    // files give the values before it and any register may be 0 instead.
+    // none). in_reset tells that t lies in an open AXI reset at or after
+    // its clear, where the files give the values before it and any
+    // register may be 0 instead.
     function void candidates(longint t, bit use_floor, ref control_file files[$], ref int orders[$],
                              output bit in_reset, output bit enable_off);
       control_file f;
@@ -690,7 +698,7 @@
       for (int i = start; i < entries.size(); i++)
         if (entries[i].index < 0 && entries[i].first <= t) begin
           stop = i;
-          in_reset = 1;
+          in_reset = (t >= entries[i].clear_at);
           enable_off = (t > entries[i].enable_last);
           break;
         end
@@ -749,6 +757,13 @@
   // reset, and counts towards the upper bound alone. FULL_SEEN is judged
   // from the POOL_FULL adds between the last clear and the read, which a
   // preload leaves alone.
+  //
+  // A core reset clears from the third clk_core edge after the fall, its
+  // window start, to the fourth edge after the rise, its window stop. A
+  // read samples the counters on its address handshake, so the reset
+  // counts against that edge alone. An event of a message that the reset
+  // kills may have been counted before the clear, and counts towards the
+  // upper bound of a read whose handshake comes before it.
   class counter_event;
     int     counter;
     longint weight;
@@ -757,6 +772,7 @@
     bit     span;      // stall run: one count on each edge from first to last
     bit     maybe;
     bit     dead;
+    longint dead_at;
   endclass
 
   class clear_window;
@@ -790,6 +806,7 @@
       e.span = 0;
       e.maybe = 0;
       e.dead = 0;
+      e.dead_at = NEVER;
       events[next_id] = e;
       next_id++;
       return next_id - 1;
@@ -814,6 +831,7 @@
       run.span = 1;
       run.maybe = maybe;
       run.dead = 0;
+      run.dead_at = NEVER;
       stall_run[maybe] = run;
       events[next_id] = run;
       next_id++;
@@ -831,11 +849,16 @@
       windows.push_back(c);
     endfunction
 
-    // Events still open at a core reset belong to killed messages.
+    // Events still open at a core reset belong to killed messages. at is
+    // the first clk_core edge after the fall.
     function void core_reset(longint at);
-      foreach (events[id]) if (events[id].last == NEVER) events[id].dead = 1;
+      foreach (events[id])
+        if (events[id].last == NEVER) begin
+          events[id].dead = 1;
+          events[id].dead_at = at + 2;
+        end
       stall_run = '{null, null};
-      open_window(at, NEVER, 1, 1);
+      open_window(at + 2, NEVER, 1, 1);
     endfunction
 
     // Counters set from outside on one edge, a clear to the given values
@@ -845,11 +868,14 @@
       foreach (values[i]) windows[$].base[i] = values[i];
     endfunction
 
+    // at is the first clk_core edge after the rise. A clear may have
+    // opened after the reset.
     function void core_release(longint at);
-      if (windows.size() != 0 && windows[$].reset) begin
-        windows[$].released = at;
-        windows[$].stop = at + 4;
-      end
+      foreach (windows[i])
+        if (windows[i].reset && windows[i].released == NEVER) begin
+          windows[i].released = at;
+          windows[i].stop = at + 3;
+        end
     endfunction
 
     static function longint overlap(longint a, longint b, longint lo, longint hi);
@@ -861,31 +887,42 @@
 
     // Range of a counter read with its read address handshake at edge
     // addr_edge and its data handshake at edge data_edge, as a count that
-    // the register holds modulo 2^32
+    // the register holds modulo 2^32. zero tells that 0 is also right.
     function void bounds(int counter, longint addr_edge, longint data_edge,
-                        output longint low, output longint high);
+                        output longint low, output longint high, output bit zero);
       longint surely_after, possibly_after;
       longint surely_base, possibly_base;
-      longint cut;
+      longint cut, open_clear;
+      int     skip;
       surely_after = -1;
       possibly_after = -1;
       surely_base = 0;
       possibly_base = 0;
       low = 0;
       high = 0;
+      zero = 0;
 
-      // read inside a core reset, where FULL_SEEN is not judged
+      // Around a core reset a counter read gives the count up to the
+      // window start, 0 after it, and either on it. FULL_SEEN is read
+      // whole from before or after the clear up to the edge after.
+      skip = -1;
+      open_clear = NEVER;
       foreach (windows[i]) begin
-        if (windows[i].reset && windows[i].start <= addr_edge - 4 && windows[i].released > data_edge) begin
-          if (counter == C_FULL) high = 1;
-          return;
-        end
+        longint last_before;
+        if (!windows[i].reset) continue;
+        last_before = windows[i].start + ((counter == C_FULL) ? 1 : 0);
+        if (addr_edge < windows[i].start || addr_edge > windows[i].stop) continue;
+        if (addr_edge > last_before) return;
+        skip = i;
+        open_clear = windows[i].start;
+        zero = 1;
       end
 
       // last possible and last sure clear
       foreach (windows[i]) begin
         if (counter == C_FULL && windows[i].preload) continue;
-        if (windows[i].start <= data_edge && windows[i].stop > surely_after) begin
+        if (i == skip) continue;
+        if (windows[i].start <= (windows[i].reset ? addr_edge : data_edge) && windows[i].stop > surely_after) begin
           surely_after = windows[i].stop;
           surely_base = windows[i].base[counter];
         end
@@ -899,7 +936,12 @@
       foreach (events[id]) begin
         counter_event e;
         e = events[id];
-        if (e.counter != counter || e.dead) continue;
+        if (e.counter != counter) continue;
+        if (e.dead) begin
+          if ((addr_edge < e.dead_at || e.dead_at == open_clear) && e.last >= possibly_after && e.first <= addr_edge)
+            high += e.weight;
+          continue;
+        end
         if (e.span) begin
           if (!e.maybe) low += overlap(e.first, e.last, surely_after + 1, cut);
           high += overlap(e.first, e.last, possibly_after, data_edge);
@@ -926,7 +968,7 @@
         end
       if (keep < 0) return;
       foreach (events[id])
-        if (events[id].dead || (events[id].last < start)) events.delete(id);
+        if ((events[id].dead && events[id].dead_at < at) || events[id].last < start) events.delete(id);
       while (keep > 0) begin
         windows.pop_front();
         keep--;
--- a/tb/umtata_rpi_tb.sv
+++ b/tb/umtata_rpi_tb.sv
@@ -307,9 +307,17 @@
   int     axi_low_edges  = 0;
   int     axi_rel_edges  = 0;
   longint core_reset_at  = -1;
+  longint core_rise_at   = -1;
+  longint axi_fall_at    = -1;
+  longint axi_first_edge = -1;
+  int     core_next_slot = 0;
   int     core_resets    = 0;
   int     axi_resets     = 0;
 
+  // edges after each release on which the readies are first seen high
+  int     core_ready_edge   = 0;
+  int     axi_ready_edge[3] = '{0, 0, 0};
+
   // ----------------------------------------------------------------
   // CTRL.ENABLE as STALL_COUNT judges each cycle
   // ----------------------------------------------------------------
@@ -992,6 +1000,7 @@
     for (int i = 0; i < checks.size(); i++) begin
       read_check c;
       longint    lo, hi;
+      bit        zero;
       c = checks[i];
       if (pending.size() != 0 && pending[0].accepted <= c.data_edge) begin
         if (c.addr_edge < earliest) earliest = c.addr_edge;
@@ -1001,16 +1010,16 @@
         status_bounds(c, lo, hi);
         if (c.value[9:0] < lo || c.value[9:0] > hi)
           fail($sformatf("STATUS read %0d resting orders, they were %0d to %0d", c.value[9:0], lo, hi));
-        counters.bounds(C_FULL, c.addr_edge, c.data_edge, lo, hi);
+        counters.bounds(C_FULL, c.addr_edge, c.data_edge, lo, hi, zero);
         if (c.value[16] && hi == 0)
           fail($sformatf("STATUS read %h, FULL_SEEN set with no POOL_FULL add since the last clear", c.value));
-        if (!c.value[16] && lo > 0)
+        if (!c.value[16] && lo > 0 && !zero)
           fail($sformatf("STATUS read %h, FULL_SEEN clear after %0d POOL_FULL adds since the last clear",
                          c.value, lo));
       end else begin
         // The bounds are counts, and the counter holds them modulo 2^32.
-        counters.bounds(c.index, c.addr_edge, c.data_edge, lo, hi);
-        if (hi < lo || ((longint'(c.value) - lo) & 64'hffff_ffff) > hi - lo)
+        counters.bounds(c.index, c.addr_edge, c.data_edge, lo, hi, zero);
+        if (!(zero && c.value == 0) && (hi < lo || ((longint'(c.value) - lo) & 64'hffff_ffff) > hi - lo))
           fail($sformatf("counter at 0x%03h read %0d, expected %0d to %0d (read address at %0d, data at %0d)",
                          A_COUNT0 + 4 * c.index, c.value, lo & 64'hffff_ffff, hi & 64'hffff_ffff,
                          c.addr_edge, c.data_edge));
@@ -1111,9 +1120,15 @@
     if (rst_core_n !== 1'b1) begin
       core_low_edges++;
       core_rel_edges = 0;
+      core_ready_edge = 0;
       if (core_low_edges >= 5) core_armed = 1;
       if (core_armed && (gw_ready !== 1'b0 || tr_valid !== 1'b0 || md_valid !== 1'b0))
         fail($sformatf("gw_ready %b tr_valid %b md_valid %b during core reset", gw_ready, tr_valid, md_valid));
+
+      // The engine takes a word here up to the clear and drops it, but an
+      // add may have written the tag of the slot that it would have taken.
+      if (core_armed && core_low_edges <= 2 && gw_valid === 1'b1 && gw_opcode(gw_data) == OP_ADD)
+        model.forget_tag(core_next_slot);
       p_tr_hold = 0;
       p_md_hold = 0;
       stall_len = 0;
@@ -1122,15 +1137,18 @@
     core_low_edges = 0;
     if (core_rel_edges < 1000000) core_rel_edges++;
     if (!core_armed) return;
-    if (core_rel_edges <= 2) begin
+    // The core clears up to the fourth edge after the release, and the
+    // cycle that ends on the fifth is the first that can count a stall.
+    if (core_rel_edges <= 5) begin
       if (gw_ready !== 1'b0 || tr_valid !== 1'b0 || md_valid !== 1'b0)
         fail($sformatf("gw_ready %b tr_valid %b md_valid %b on edge %0d after core reset",
                        gw_ready, tr_valid, md_valid, core_rel_edges));
-      if (gw_valid) stall_seen();
+      if (core_rel_edges == 5 && gw_valid) stall_seen();
       return;
     end
     if ($isunknown({gw_ready, tr_valid, md_valid}))
       fail($sformatf("unknown handshake output gw_ready %b tr_valid %b md_valid %b", gw_ready, tr_valid, md_valid));
+    if (core_ready_edge == 0 && gw_ready) core_ready_edge = core_rel_edges;
 
     // gateway readiness
     if (gw_ready) begin
@@ -1207,16 +1225,24 @@
   // Core reset
   // ----------------------------------------------------------------
   always @(negedge rst_core_n) if (core_armed) core_reset_begin();
-  always @(posedge rst_core_n) if (core_armed) counters.core_release(cycle + 1);
+  always @(posedge rst_core_n) if (core_armed) begin
+    core_rise_at = cycle;
+    counters.core_release(cycle + 1);
+  end
 
   function automatic void core_reset_begin();
     longint ra;
     int     most;
+    bit     unsure;
     ra = cycle + 1;
     core_reset_at = cycle;
+
+    // The engine runs on up to the clear on the third edge, and may take
+    // the word on gw_ there, so the two cycles before it are not judged.
     for (longint t = ra; t < ra + RETAIL_GAP; t++) begin
       sram_want[t % SRAM_KEEP] = SRAM_IDLE;
       sram_from[t % SRAM_KEEP] = -1;
+      if (t < ra + 2) sram_want[t % SRAM_KEEP].care = 0;
     end
 
     held_msg = null;
@@ -1224,15 +1250,27 @@
     held_edge.delete();
 
     // An add cut short by the reset may or may not have written its tag.
+    // After a message that may see more than one register view, the free
+    // slot that a later add reads is not known, so its SRAM use is not
+    // judged and the slot's tag is forgotten too.
+    unsure = 0;
     while (pending.size() != 0) begin
-      gw_item    m;
-      msg_result r;
+      gw_item      m;
+      msg_result   r;
+      control_view views[$];
+      int          free_was;
       m = pending.pop_front();
-      r = model.process(m.data, 0, 'x);
-      sram_plan(m.accepted, r, 0);
+      message_views(m.data, m.accepted, views);
+      free_was = model.next_free();
+      r = model.process(m.data, views[0].halted, 'x, views[0].suspended);
+      if (!unsure) sram_plan(m.accepted, r, 0);
+      else for (longint t = m.accepted; t <= cycle; t++) sram_want[t % SRAM_KEEP].care = 0;
       if (r.alloc_slot >= 0) model.forget_tag(r.alloc_slot);
+      if (unsure) model.forget_tag(free_was);
+      if (views.size() > 1) unsure = 1;
     end
     foreach (add_edge[i]) if (add_edge[i] >= ra - 24) model.forget_tag(add_slot[i]);
+    core_next_slot = model.next_free();
     most = model.resting;
     foreach (rest_edge[k]) if (rest_high[k] > most && rest_edge[k] > ra - 40) most = rest_high[k];
     add_rest(ra, most, 0);
@@ -1273,12 +1311,14 @@
     longint    addr_edge;
     longint    resp_edge;
     longint    resp_rise  = -1;
+    int        hidden     = 0;    // last clk_axi edge after an AXI reset falls that sees the write
   endclass
 
   axi_op       wr_q[$];
   axi_op       rd_q[$];
   axi_op       wr_cur     = null;
   axi_op       rd_cur     = null;
+  axi_op       wr_hidden  = null;
   bit          aw_taken   = 0;
   bit          w_taken    = 0;
   bit          wr_applied = 0;
@@ -1308,25 +1348,30 @@
     return SLVERR;
   endfunction
 
+  // Register value after a write of op to control register r
+  function automatic bit [31:0] written(axi_op op, int r);
+    bit [31:0] m;
+    m = {{8{op.strb[3]}}, {8{op.strb[2]}}, {8{op.strb[1]}}, {8{op.strb[0]}}};
+    if (r == 0) m &= 32'h7;
+    if (r == SUSPEND_REG) m &= 32'h1ff;
+    return (reg_now[r] & ~m) | (op.data & m);
+  endfunction
+
   function automatic void write_taken();
     int        r;
-    bit [31:0] m;
     wr_applied = 1;
     wr_cur.addr_edge = cycle;
     wr_cur.want_resp = write_resp(wr_cur.addr);
     if (trace) $display("%0d axi write %03h %h %h", cycle, wr_cur.addr, wr_cur.data, wr_cur.strb);
     if (wr_cur.want_resp != OKAY) return;
     r = reg_slot(wr_cur.addr);
-    m = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
-    if (r == 0) m &= 32'h7;
-    if (r == SUSPEND_REG) m &= 32'h1ff;
     if (r >= 0) begin
-      wr_control = control.write(r, cycle, reg_now[r], (reg_now[r] & ~m) | (wr_cur.data & m));
+      wr_control = control.write(r, cycle, reg_now[r], written(wr_cur, r));
       if (r == SUSPEND_REG) begin
         marks.push_back(wr_control);
         if (marks.size() > 8) void'(marks.pop_front());
       end
-      reg_record(r, cycle, NEVER, (reg_now[r] & ~m) | (wr_cur.data & m));
+      reg_record(r, cycle, NEVER, written(wr_cur, r));
       wr_change = reg_hist[$];
       if (r == 0) begin
         gate_next = reg_now[0][ENABLE];
@@ -1379,6 +1424,7 @@
     if (rst_axi_n !== 1'b1) begin
       axi_low_edges++;
       axi_rel_edges = 0;
+      axi_ready_edge = '{0, 0, 0};
       if (axi_low_edges >= 5) axi_armed = 1;
       if (axi_armed && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
         fail($sformatf("AXI readies and valids %b during AXI reset",
@@ -1388,7 +1434,7 @@
     axi_low_edges = 0;
     if (axi_rel_edges < 1000000) axi_rel_edges++;
     if (!axi_armed) return;
-    if (axi_rel_edges <= 2) begin
+    if (axi_rel_edges <= 5) begin
       if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
         fail($sformatf("AXI readies and valids %b on edge %0d after AXI reset",
                        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}, axi_rel_edges));
@@ -1396,6 +1442,9 @@
     end
     if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
       fail("unknown AXI ready or valid");
+    if (axi_ready_edge[0] == 0 && axi_awready) axi_ready_edge[0] = axi_rel_edges;
+    if (axi_ready_edge[1] == 0 && axi_wready) axi_ready_edge[1] = axi_rel_edges;
+    if (axi_ready_edge[2] == 0 && axi_arready) axi_ready_edge[2] = axi_rel_edges;
 
     // write channels
     if (aw_taken && axi_awready) fail("axi_awready high before the write response passed");
@@ -1456,12 +1505,28 @@
   end
 
   function automatic void axi_reset_begin();
+    longint first_edge;
+    first_edge = clk_axi ? cycle + 2 : cycle + 1;
+    axi_fall_at = cycle;
+    axi_first_edge = first_edge;
+
+    // The slave still takes a channel that the mask hides on the first
+    // clk_axi edge, and the write then commits on the second.
+    if (wr_cur != null && !wr_applied && write_resp(wr_cur.addr) == OKAY) begin
+      int r;
+      r = reg_slot(wr_cur.addr);
+      if (r >= 0) void'(control.write(r, first_edge, reg_now[r], written(wr_cur, r)));
+      if (wr_cur.addr == A_CLEAR && wr_cur.strb[0] && wr_cur.data[0])
+        counters.open_window(first_edge, first_edge + 16, 0, 0);
+    end
+
     if (wr_cur != null) begin
       if (wr_clear != null) begin
         wr_clear.sure = 0;
         wr_clear.stop = cycle + 16;
       end
       if (wr_change != null) wr_change.axi_last = cycle;
+      if (wr_cur.hidden > 0) wr_hidden = wr_cur;
       wr_cur.aborted = 1;
       wr_cur.done = 1;
       wr_cur = null;
@@ -1480,13 +1545,15 @@
     ar_taken = 0;
     p_b_hold = 0;
     p_r_hold = 0;
-    void'(control.reset_fall(cycle + 1));
+    void'(control.reset_fall(cycle + 1, first_edge + 4));
     for (int r = 0; r < CONTROL_REGS; r++) reg_record(r, cycle, cycle, 0);
     stall_gate = -1;
     gate_pending = 0;
     gate_zero_from = -1;
-    n_awvalid = 0;
-    n_wvalid = 0;
+    if (wr_hidden == null) begin
+      n_awvalid = 0;
+      n_wvalid = 0;
+    end
     n_bready = 0;
     n_arvalid = 0;
     n_rready = 0;
@@ -1769,6 +1836,20 @@
       n_bready = 0;
       n_arvalid = 0;
       n_rready = 0;
+
+      // A write marked hidden keeps its channels up to that clk_axi edge
+      // after the fall, so the slave can take them behind the mask.
+      if (wr_hidden != null && axi_low_edges < wr_hidden.hidden) begin
+        if (aw_wait > 0) aw_wait--;
+        else n_awvalid = 1;
+        if (w_wait > 0) w_wait--;
+        else n_wvalid = 1;
+        n_awaddr = wr_hidden.addr;
+        n_wdata = wr_hidden.data;
+        n_wstrb = wr_hidden.strb;
+      end else begin
+        wr_hidden = null;
+      end
       return;
     end
     if (axi_mode != 0) axi_background();
@@ -4157,6 +4238,442 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Reset edges
+  // ----------------------------------------------------------------
+  task automatic expect_core_ready(string when);
+    if (core_ready_edge != 6)
+      fail($sformatf("gw_ready first high on edge %0d after %s, want 6", core_ready_edge, when));
+  endtask
+
+  task automatic expect_axi_ready(string when);
+    if (axi_ready_edge[0] != 6 || axi_ready_edge[1] != 6 || axi_ready_edge[2] != 6)
+      fail($sformatf("axi_awready, axi_wready and axi_arready first high on edges %0d, %0d and %0d after %s, want 6",
+                     axi_ready_edge[0], axi_ready_edge[1], axi_ready_edge[2], when));
+  endtask
+
+  // A word offered through a core reset passes on the sixth edge after
+  // the rise, and gw_ready rises on the fifth with or without a word.
+  task automatic core_release_edges();
+    for (int k = 0; k < 6; k++) begin
+      gw_item g;
+      g = null;
+      fork
+        core_reset(4 + k % 3, 0.1 + 0.15 * k);
+        begin
+          wait (rst_core_n === 1'b0);
+          if (k % 2 == 0) g = send(add_word(1, 110 + k, 0, 3, 5, 1));
+        end
+      join
+      tick(8);
+      wait_idle();
+      expect_core_ready("a core reset");
+      if (g != null && g.accepted != core_rise_at + 6)
+        fail($sformatf("word offered through a core reset taken on edge %0d after the rise, want 6",
+                       g.accepted - core_rise_at));
+    end
+  endtask
+
+  // Transfers queued during an AXI reset pass on the sixth clk_axi edge
+  // after the rise.
+  task automatic axi_release_edges();
+    for (int k = 0; k < 4; k++) begin
+      axi_op w, r;
+      w = null;
+      r = null;
+      fork
+        axi_reset(4 + k % 2, 0.2 + 0.2 * k);
+        begin
+          wait (rst_axi_n === 1'b0);
+          if (k % 2 == 0) begin
+            w = axi_op_new(1, A_CTRL, 1);
+            r = axi_op_new(0, A_SUSPEND);
+          end
+        end
+      join
+      if (w == null) begin
+        tick(16);
+        w = axi_op_new(1, A_CTRL, 1);
+      end
+      axi_wait(w);
+      if (r != null) axi_wait(r);
+      expect_axi_ready("an AXI reset");
+      tick(8);
+    end
+  endtask
+
+  // Every writable bit set, then a minimum AXI reset
+  task automatic axi_register_clears();
+    for (int k = 0; k < 3; k++) begin
+      axi_write(A_CTRL, 7);
+      for (int h = 0; h < 4; h++) axi_write(A_HALT0 + 4 * h, ~(32'h1 << (8 * h + k)));
+      axi_write(A_SUSPEND, 32'h1ff);
+      axi_reset(4, 0.2 + 0.25 * k);
+      tick(12);
+      expect_read(A_CTRL, 0);
+      for (int h = 0; h < 4; h++) expect_read(A_HALT0 + 4 * h, 0);
+      expect_read(A_SUSPEND, 0);
+    end
+    set_ctrl(1);
+  endtask
+
+  // Adds every fourth cycle across an AXI reset, shifted by one cycle each
+  // time. Each is halted by CTRL.ADD_HALT, its symbol's HALT bit or
+  // SUSPEND, or by none, so one taken before the clear shows old values.
+  task automatic axi_clear_messages();
+    for (int k = 0; k < 12; k++) begin
+      int sym, provider;
+      sym = 112 + k % 4;
+      provider = 2 + k % 3;
+      axi_write(A_CTRL, (k % 3 == 0) ? 5 : 1);
+      axi_write(A_HALT0 + 12, 32'h5555_5555);
+      axi_write(A_SUSPEND, (k % 2) ? 32'h100 | provider : 32'h1ff);
+      tick(8);
+      for (int i = 0; i < 14; i++)
+        void'(send(add_word((i % 3 == 0) ? 255 : provider, sym + 4 * (i % 2), i % 2, i % 8, 3, 1)));
+      tick(12 + k);
+      fork
+        axi_reset(4, 0.1 + 0.18 * (k % 5));
+        begin
+          tick(2);
+          void'(axi_op_new(1, A_CTRL, 1));
+        end
+      join
+      wait_idle();
+    end
+    axi_write(A_HALT0 + 12, 0);
+    axi_write(A_SUSPEND, 0);
+    set_ctrl(1);
+  endtask
+
+  // rst_axi_n falls for the minimum four clk_axi cycles, just after the
+  // clk_axi edge that is the given clk_core edge from now, or with ahead
+  // set just before the clk_axi edge after it
+  task automatic axi_reset_near(int edges, bit ahead);
+    repeat (edges + ahead) @(posedge clk_core);
+    #((ahead ? 0.8 : 0.2) * period_ns);
+    rst_axi_n = 0;
+    #(8 * period_ns);
+    rst_axi_n = 1;
+  endtask
+
+  // Called just after clk_axi edge X. The write is offered from X + 2,
+  // and its last handshake comes on X + 4 with rst_axi_n falling after
+  // that edge (handshake 0), or with the fall before it, where the master
+  // holds the write's channels behind the mask, on X + 4 or X + 6
+  // (handshake 1 or 2).
+  task automatic write_meets_axi_reset(bit [11:0] addr, bit [31:0] data, int handshake, bit ahead);
+    axi_op op;
+    op = axi_op_new(1, addr, data, 4'hf, handshake == 2, handshake == 2);
+    op.hidden = handshake;
+    axi_reset_near(handshake == 0 ? 4 : 2, ahead);
+  endtask
+
+  // Edge of the last AXI reset on which its registers clear, the third
+  // clk_axi edge after the fall
+  function automatic longint axi_clear_edge();
+    return axi_first_edge + 4;
+  endfunction
+
+  // Adds offered in every cycle, ENABLE at 1, and rst_axi_n falling just
+  // after clk_axi edge X + 8 or just before X + 10, with the first add
+  // taken on X + 2 to X + 5. The registers clear on X + 14 either way, and
+  // gw_ready follows ENABLE one edge later.
+  task automatic enable_after_axi_reset();
+    longint latest[2];
+    for (int ahead = 0; ahead < 2; ahead++) begin
+      latest[ahead] = 0;
+      for (int shift = 0; shift < 4; shift++) begin
+        gw_item words[$];
+        longint last;
+        set_ctrl(1);
+        wait_idle();
+        @(posedge clk_axi);
+        tick();
+        for (int i = 0; i < 8; i++)
+          words.push_back(send(add_word(5, 100 + ahead, shift % 2, i % 8, 5, 1), (i == 0) ? shift : 0));
+        axi_reset_near(8, ahead);
+        tick(24);
+        last = -1;
+        foreach (words[i]) if (words[i].accepted > last) last = words[i].accepted;
+        last -= axi_fall_at;
+        if (last >= 9)
+          fail($sformatf("add taken on clk_core edge %0d after rst_axi_n fell with ENABLE cleared", last));
+
+        // Words are taken every fourth edge up to the clear.
+        if (last < axi_clear_edge() - 2 - axi_fall_at)
+          fail($sformatf("last add before the AXI reset clear taken on clk_core edge %0d after the fall, want %0d or later",
+                         last, axi_clear_edge() - 2 - axi_fall_at));
+        if (last > latest[ahead]) latest[ahead] = last;
+      end
+
+      // Without delays the clear is never late, so the last take is exact.
+      if (latest[ahead] != (ahead ? 6 : 7))
+        fail($sformatf("with rst_axi_n falling just %0s a clk_axi edge the last add was taken on clk_core edge %0d after it, want %0d",
+                       ahead ? "before" : "after", latest[ahead], ahead ? 6 : 7));
+    end
+    $display("AXI reset with ENABLE at 1: last add taken on clk_core edge %0d after a fall just after a clk_axi edge, %0d after one just before",
+             latest[0], latest[1]);
+    set_ctrl(1);
+  endtask
+
+  // CTRL.ADD_HALT written as rst_axi_n falls, with an add offered in every
+  // cycle. The write's last handshake is on the clk_axi edge before the
+  // fall or, hidden by the mask, on the first after it. An add taken from
+  // the commit to the clear is halted, one taken before or after it not.
+  task automatic ctrl_meets_axi_reset();
+    int seen[2];
+    seen = '{0, 0};
+    for (int handshake = 0; handshake < 2; handshake++)
+      for (int ahead = 0; ahead < 2; ahead++)
+        for (int shift = 0; shift < 4; shift++) begin
+          gw_item words[$];
+          longint commit, clear;
+          set_ctrl(1);
+          wait_idle();
+          @(posedge clk_axi);
+          tick();
+          for (int i = 0; i < 6; i++)
+            words.push_back(send(add_word(6, 102, i % 2, i % 8, 5, 1), (i == 0) ? shift : 0));
+          write_meets_axi_reset(A_CTRL, 32'h5, handshake, ahead);
+          tick(24);
+          expect_read(A_CTRL, 0);
+          set_ctrl(1);
+          wait_idle();
+
+          // The write commits on the clk_axi edge after its last handshake.
+          commit = axi_first_edge + 2 * handshake;
+          clear = axi_clear_edge();
+          foreach (words[i]) begin
+            bit [31:0] reference;
+            bit        halted;
+            reference = gw_ref(words[i].data);
+            halted = (words[i].accepted >= commit && words[i].accepted < clear);
+            if (halted) seen[handshake]++;
+            if (!status_of.exists(reference) || status_of[reference] != (halted ? S_HALTED : S_OK))
+              fail($sformatf("add taken on clk_core edge %0d after rst_axi_n fell, CTRL written with its last handshake on clk_axi edge %0d after the fall: status %0d, want %0d",
+                             words[i].accepted - axi_fall_at, handshake,
+                             status_of.exists(reference) ? status_of[reference] : -1, halted ? S_HALTED : S_OK));
+          end
+        end
+    if (seen[0] == 0 || seen[1] == 0)
+      fail($sformatf("%0d and %0d adds saw a CTRL write that met an AXI reset", seen[0], seen[1]));
+  endtask
+
+  // A POOL_FULL add and one message of every other counted kind, with the
+  // pool full before and after
+  task automatic count_with_full_pool(int sym);
+    order_t o;
+    if (!pick_live(o)) fail("no resting order to cancel");
+    void'(send(cancel_word(o)));
+    void'(send_add(7, sym, 0, 7, 100, 1));
+    void'(send_add(7, sym, 0, 6, 100, 1));
+    void'(send_retail(8, sym, 1, 0, 1));
+    wait_idle();
+  endtask
+
+  // A CLEAR write whose last handshake is on the clk_axi edge before the
+  // fall of rst_axi_n or on the first or second after it, the last two
+  // hidden by the mask. The first two commit before the clear on the
+  // third edge and clear the counters and FULL_SEEN, the third does not.
+  task automatic clear_meets_axi_reset();
+    fill_pool(20);
+    for (int handshake = 0; handshake < 3; handshake++)
+      for (int ahead = 0; ahead < 2; ahead++) begin
+        bit [31:0] counted[COUNTERS];
+        bit [31:0] status;
+        bit        cleared;
+        count_with_full_pool(104 + 2 * handshake + ahead);
+        for (int i = 0; i < COUNTERS; i++) begin
+          axi_read(A_COUNT0 + 4 * i, counted[i]);
+          if (counted[i] == 0) fail($sformatf("counter at 0x%03h 0 before the AXI reset", A_COUNT0 + 4 * i));
+        end
+        expect_full(1, SLOTS, "before the AXI reset");
+
+        @(posedge clk_axi);
+        tick();
+        write_meets_axi_reset(A_CLEAR, 1, handshake, ahead);
+        tick(8);
+        cleared = (handshake < 2);
+        for (int i = 0; i < COUNTERS; i++) begin
+          bit [31:0] v;
+          axi_read(A_COUNT0 + 4 * i, v);
+          if (v !== (cleared ? 0 : counted[i]))
+            fail($sformatf("counter at 0x%03h read %0d after a CLEAR write with its last handshake on clk_axi edge %0d after the fall of rst_axi_n, want %0d",
+                           A_COUNT0 + 4 * i, v, handshake, cleared ? 0 : counted[i]));
+        end
+        axi_read(A_STATUS, status);
+        if (status !== (cleared ? 0 : FULL_SEEN) + SLOTS)
+          fail($sformatf("STATUS read %h after a CLEAR write with its last handshake on clk_axi edge %0d after the fall of rst_axi_n, want %h",
+                         status, handshake, (cleared ? 0 : FULL_SEEN) + SLOTS));
+        set_ctrl(1);
+      end
+
+    // A core reset empties the book for the sections after.
+    core_reset(4);
+    wait_idle();
+  endtask
+
+  // Messages that leave every counter and STATUS nonzero
+  task automatic count_everything(int sym);
+    bit [31:0] a, b;
+    a = send_add(1, sym, 0, 7, 40000, 1);
+    b = send_add(2, sym, 0, 6, 30000, 1);
+    void'(send_add(3, sym, 0, 5, 9, 1));
+    void'(send_retail(4, sym, 1, 0, 65535));
+    void'(send(make_gw(0, 4, sym, 1, 0, 0, 0, new_ref())));
+    wait_idle();
+    void'(send_add(5, sym, 1, 2, 7, 1));
+    wait_idle();
+    void'(send_cancel_of(b));
+    wait_idle();
+  endtask
+
+  task automatic core_register_clears();
+    bit [31:0] v;
+    count_everything(116);
+    for (int i = 0; i < COUNTERS; i++) begin
+      axi_read(A_COUNT0 + 4 * i, v);
+      if (v == 0) fail($sformatf("counter at 0x%03h 0 before the core reset", A_COUNT0 + 4 * i));
+    end
+    core_reset(4, 0.4);
+    wait_idle();
+    for (int i = 0; i < COUNTERS; i++) expect_read(A_COUNT0 + 4 * i, 0);
+    expect_read(A_STATUS, 0);
+  endtask
+
+  // A counter read with its address handshake on every edge from the one
+  // before the fall to the fifth after the rise, then STATUS reads on the
+  // second to the fifth edge after the fall. The block is idle, so a
+  // counter gives exactly its count before the clear.
+  task automatic counter_read_edges();
+    bit covered[10];
+    covered = '{default: 0};
+    for (int k = 0; k < 20; k++) begin
+      int        index, at;
+      bit [11:0] addr;
+      bit [31:0] counted;
+      axi_op     r;
+      count_everything(117 + k % 4);
+      index = (k < 16) ? k % COUNTERS : COUNTERS;
+      addr = (index < COUNTERS) ? A_COUNT0 + 4 * index : A_STATUS;
+      axi_read(addr, counted);
+      if (counted == 0) fail($sformatf("register 0x%03h 0 before the core reset", addr));
+      while (!clk_axi) tick();
+      fork
+        begin
+          tick(k % 4);
+          core_reset(4, 0.3);
+        end
+        begin
+          tick((k < 16) ? 2 * (k / 4) : 2);
+          r = axi_op_new(0, addr);
+        end
+      join
+      axi_wait(r);
+      at = r.addr_edge - core_reset_at;
+      if (at < 0 || at > 9) fail($sformatf("read address handshake on edge %0d of the core reset", at));
+      covered[at] = 1;
+      if (index == COUNTERS) begin
+        if (r.rdata !== counted && r.rdata !== 0)
+          fail($sformatf("STATUS read %h on edge %0d after the fall, want %h or 0", r.rdata, at, counted));
+      end else if (at <= 2) begin
+        if (r.rdata !== counted)
+          fail($sformatf("counter at 0x%03h read %0d on edge %0d after the fall, want %0d", addr, r.rdata, at, counted));
+      end else if (at == 3) begin
+        if (r.rdata !== counted && r.rdata !== 0)
+          fail($sformatf("counter at 0x%03h read %0d on edge 3 after the fall, want %0d or 0", addr, r.rdata, counted));
+      end else if (r.rdata !== 0) begin
+        fail($sformatf("counter at 0x%03h read %0d on edge %0d after the fall, want 0", addr, r.rdata, at));
+      end
+      wait_idle();
+    end
+    for (int at = 1; at <= 9; at++)
+      if (!covered[at]) fail($sformatf("no read address handshake on edge %0d of a core reset", at));
+  endtask
+
+  // A word waits through a core reset with ENABLE at 1, so STALL_COUNT
+  // holds the cycle that ends on the fifth edge after the rise alone.
+  task automatic stall_after_reset();
+    for (int k = 0; k < 3; k++) begin
+      fork
+        core_reset(4 + k, 0.2 + 0.25 * k);
+        begin
+          wait (rst_core_n === 1'b0);
+          void'(send(make_gw(0, 4, 118, 1, 0, 0, 0, new_ref())));
+        end
+      join
+      wait_idle();
+      expect_read(A_COUNT0 + 4 * C_STALL, 1);
+    end
+  endtask
+
+  // Minimum resets alone and together in random traffic, each order at
+  // offsets of 0 to 2 cycles
+  task automatic reset_meetings();
+    gen_base = 120;
+    gen_symbols = 4;
+    gen_gap_pct = 0;
+    tr_low_pct = 5;
+    md_low_pct = 5;
+    burst_max = 3;
+    axi_mode = 1;
+    gen_mode = 1;
+    for (int k = 0; k < 18; k++) begin
+      axi_op w;
+      w = null;
+      tick(range(60, 120));
+      case (k % 3)
+        0: begin
+          core_reset(4, 0.12 + 0.05 * k);
+          tick(10);
+          expect_core_ready("a core reset in traffic");
+        end
+        1: fork
+          axi_reset(4, 0.12 + 0.05 * k);
+          begin
+            wait (rst_axi_n === 1'b0);
+            w = axi_op_new(1, A_CTRL, 1);
+          end
+        join
+        default: fork
+          begin
+            if ((k / 3) % 2) tick((k / 6) % 3);
+            core_reset(4, 0.12 + 0.05 * k);
+          end
+          begin
+            if (!((k / 3) % 2)) tick((k / 6) % 3);
+            axi_reset(4, 0.88 - 0.05 * k);
+          end
+          begin
+            wait (rst_axi_n === 1'b0);
+            w = axi_op_new(1, A_CTRL, 1);
+          end
+        join
+      endcase
+      if (w != null) begin
+        axi_wait(w);
+        expect_axi_ready("an AXI reset in traffic");
+      end
+    end
+    end_test();
+  endtask
+
+  task automatic test_reset_edges();
+    power_up();
+    core_release_edges();
+    axi_release_edges();
+    axi_register_clears();
+    enable_after_axi_reset();
+    ctrl_meets_axi_reset();
+    clear_meets_axi_reset();
+    axi_clear_messages();
+    core_register_clears();
+    counter_read_edges();
+    stall_after_reset();
+    reset_meetings();
+  endtask
+
+  // ----------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------
   function automatic bit ran(string name);
@@ -4247,7 +4764,8 @@
       "ordering",
       "full_seen",
       "stall_enable",
-      "revision":
+      "revision",
+      "reset_edges":
         return 1;
       default:
         return 0;
@@ -4399,5 +4917,14 @@
       test_done();
     end
   end
+
+  initial begin
+    bit due;
+    test_due("reset_edges", due);
+    if (due) begin
+      test_reset_edges();
+      test_done();
+    end
+  end
 
 endmodule

--- a/tb/book_model.sv
+++ b/tb/book_model.sv
@@ -194,6 +194,8 @@
     int        fills;
     int        fill_quantity;
     int        resting_after;
+    int        suspend_halt;
+    int        suspend_skips;
     sram_use   sram[$];
   endclass
 
@@ -223,6 +225,26 @@
       core_reset();
     endfunction
 
+    // A copy to try one SUSPEND value on
+    function book_model copy();
+      book_model c;
+      c = new();
+      c.used      = used;
+      c.provider  = provider;
+      c.symbol    = symbol;
+      c.side      = side;
+      c.level     = level;
+      c.quantity  = quantity;
+      c.minimum   = minimum;
+      c.tag       = tag;
+      c.tag_known = tag_known;
+      c.lists     = lists;
+      c.last_slot = last_slot;
+      c.seq       = seq;
+      c.resting   = resting;
+      return c;
+    endfunction
+
     // core reset keeps records and tags
     function void core_reset();
       for (int s = 0; s < SLOTS; s++) used[s] = 0;
@@ -299,8 +321,9 @@
     // One gateway message, taken in order. halted is 0, 1 or 2 (either
     // value possible); an outcome the model cannot decide on its own is
     // read from seen, the first trade-reporting word of the message.
+    // suspended is the provider that SUSPEND names with ENABLE set, or -1.
     // ------------------------------------------------------------
-    function msg_result process(bit [95:0] w, int halted, logic [127:0] seen);
+    function msg_result process(bit [95:0] w, int halted, logic [127:0] seen, int suspended = -1);
       msg_result r;
       int        op, prov, sym, sd, lv, qty, mn;
       bit [31:0] rf;
@@ -324,6 +347,8 @@
       r.fills = 0;
       r.fill_quantity = 0;
       r.has_md = 0;
+      r.suspend_halt = 0;
+      r.suspend_skips = 0;
 
       // checks in order
       status = S_OK;
@@ -332,7 +357,10 @@
       else if (op == OP_RETAIL && (mn != 0 || qty == 0)) status = S_BAD_FIELD;
       else if (op == OP_ADD && (qty == 0 || mn == 0 || mn > qty)) status = S_BAD_FIELD;
       else if (op == OP_CANCEL && (lv != 0 || qty != 0 || w[43:41] != 0)) status = S_BAD_FIELD;
-      else if (op != OP_CANCEL && halted != 0) begin
+      else if (op == OP_ADD && prov == suspended) begin
+        status = S_HALTED;
+        r.suspend_halt = 1;
+      end else if (op != OP_CANCEL && halted != 0) begin
         if (halted == 1) status = S_HALTED;
         else if (seen[124:122] === 3'(S_HALTED)) status = S_HALTED;
       end
@@ -392,7 +420,8 @@
                 tr_expect e;
                 s = lists[li][i];
                 examined++;
-                if (rem >= minimum[s]) begin
+                if (provider[s] == suspended) r.suspend_skips++;
+                if (rem >= minimum[s] && provider[s] != suspended) begin
                   f = (rem < quantity[s]) ? rem : quantity[s];
                   quantity[s] -= f;
                   rem -= f;
@@ -567,6 +596,78 @@
     endfunction
   endclass
 
+  // ----------------------------------------------------------------
+  // SUSPEND as the engine sees it
+  // ----------------------------------------------------------------
+  // A change is open from edge first to edge last, and a message taken
+  // there may see the value before it or the value it brings, as the
+  // whole register. Once a message has surely seen a write, no later
+  // message sees an older value. An AXI reset gives no such order.
+  class suspend_change;
+    int       order;
+    longint   first;
+    longint   last;
+    bit [8:0] previous;
+    bit [8:0] value;
+    bit       reset;
+  endclass
+
+  class suspend_history;
+    suspend_change changes[$];
+    int            next_order = 0;
+    int            floor      = -1;
+
+    static function int provider_of(bit [8:0] value);
+      return value[8] ? int'(value[7:0]) : -1;
+    endfunction
+
+    function suspend_change change(longint first, longint last, bit [8:0] previous, bit [8:0] value,
+                                   bit reset);
+      suspend_change c;
+      c = new();
+      c.order = next_order;
+      c.first = first;
+      c.last = last;
+      c.previous = previous;
+      c.value = value;
+      c.reset = reset;
+      next_order++;
+      changes.push_back(c);
+      return c;
+    endfunction
+
+    // Changes whose value a message taken at edge t may see, oldest first;
+    // null stands for the value 0 from power-up.
+    function void candidates(longint t, ref suspend_change seen[$]);
+      int settled;
+      seen.delete();
+      settled = -1;
+      foreach (changes[i]) if (changes[i].last < t) settled = i;
+      if (settled < 0) seen.push_back(null);
+      else seen.push_back(changes[settled]);
+      foreach (changes[i])
+        if (i > settled && changes[i].first <= t && t <= changes[i].last) seen.push_back(changes[i]);
+      while (seen.size() > 1 && (seen[0] == null ? floor >= 0 : !seen[0].reset && seen[0].order < floor))
+        void'(seen.pop_front());
+    endfunction
+
+    // A message matched only values from change c on.
+    function void surely_seen(suspend_change c);
+      if (c != null && !c.reset && c.order > floor) floor = c.order;
+    endfunction
+
+    // Keep the change settled by edge t and all after it.
+    function void prune(longint t);
+      int settled;
+      settled = -1;
+      foreach (changes[i]) if (changes[i].last < t) settled = i;
+      while (settled > 0) begin
+        void'(changes.pop_front());
+        settled--;
+      end
+    endfunction
+  endclass
+
   // ----------------------------------------------------------------
   // Counter bounds
   // ----------------------------------------------------------------
--- a/tb/umtata_rpi_probe_tb.sv
+++ b/tb/umtata_rpi_probe_tb.sv
@@ -13,23 +13,23 @@
   umtata_rpi_tb bench ();
 
   // ----------------------------------------------------------------
-  // SRAM wrapper pins, sampled in the middle of every cycle
+  // SRAM macro pins, sampled in the middle of every cycle
   // ----------------------------------------------------------------
   logic [7:0]  level_ce;
   logic [7:0]  level_we;
   logic [63:0] level_addr;
 
   for (genvar l = 0; l < 8; l++) begin : level
-    assign level_ce[l]          = bench.dut.level_slice[l].u_table.u_sram.ce;
-    assign level_we[l]          = bench.dut.level_slice[l].u_table.u_sram.we;
-    assign level_addr[8*l +: 8] = bench.dut.level_slice[l].u_table.u_sram.addr;
+    assign level_ce[l]          = bench.dut.level_slice[l].u_table.u_sram.u_macro.ce_in;
+    assign level_we[l]          = bench.dut.level_slice[l].u_table.u_sram.u_macro.we_in;
+    assign level_addr[8*l +: 8] = bench.dut.level_slice[l].u_table.u_sram.u_macro.addr_in;
   end
 
   always @(negedge bench.clk_core)
     bench.sram_sample(level_ce, level_we, level_addr,
-                      {bench.dut.u_pool.u_bank1.ce, bench.dut.u_pool.u_bank0.ce},
-                      {bench.dut.u_pool.u_bank1.we, bench.dut.u_pool.u_bank0.we},
-                      {bench.dut.u_pool.u_bank1.addr, bench.dut.u_pool.u_bank0.addr});
+                      {bench.dut.u_pool.u_bank1.u_macro.ce_in, bench.dut.u_pool.u_bank0.u_macro.ce_in},
+                      {bench.dut.u_pool.u_bank1.u_macro.we_in, bench.dut.u_pool.u_bank0.u_macro.we_in},
+                      {bench.dut.u_pool.u_bank1.u_macro.addr_in, bench.dut.u_pool.u_bank0.u_macro.addr_in});
 
   // ----------------------------------------------------------------
   // Preloads
--- a/tb/umtata_rpi_tb.sv
+++ b/tb/umtata_rpi_tb.sv
@@ -16,8 +16,9 @@
   localparam bit [11:0] A_CLEAR  = 12'h008;
   localparam bit [11:0] A_STATUS = 12'h00C;
   localparam bit [11:0] A_HALT0  = 12'h010;
-  localparam bit [11:0] A_COUNT0 = 12'h020;
-  localparam bit [31:0] ID_VALUE = 32'h5250_0000 + DEPTH * 256 + 1;
+  localparam bit [11:0] A_COUNT0  = 12'h020;
+  localparam bit [11:0] A_SUSPEND = 12'h040;
+  localparam bit [31:0] ID_VALUE  = 32'h5250_0000 + DEPTH * 256 + 2;
 
   localparam bit [1:0] OKAY   = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
@@ -221,7 +222,20 @@
 
   // control register history
   reg_change reg_hist[$];
-  bit [31:0] reg_now[5]  = '{default: 0};
+  bit [31:0] reg_now[6]  = '{default: 0};
+
+  // SUSPEND on the core side
+  localparam int SUSPEND_REG = 5;
+  suspend_history suspend      = new();
+  suspend_change  marks[$];
+  int             suspend_halts    = 0;
+  int             suspend_skips    = 0;
+  int             suspend_held     = 0;
+  int             suspend_before   = 0;
+  int             suspend_after    = 0;
+  int             status_of[bit [31:0]];
+  int             filled_of[bit [31:0]];
+  int             fill_slots[bit [31:0]][$];
 
   // gateway spacing
   longint    last_accept  = -1;
@@ -315,6 +329,7 @@
   // ----------------------------------------------------------------
   function automatic int reg_slot(bit [11:0] addr);
     if (addr == A_CTRL) return 0;
+    if (addr == A_SUSPEND) return SUSPEND_REG;
     if (addr >= A_HALT0 && addr <= A_HALT0 + 12 && addr[1:0] == 0) return 1 + (addr - A_HALT0) / 4;
     return -1;
   endfunction
@@ -390,10 +405,53 @@
     return 2;
   endfunction
 
+  // Suspended providers that a message taken at edge t may have seen, one
+  // entry for each, with the oldest change that gives it
+  function automatic void suspend_choices(longint t, ref int providers[$], ref suspend_change from[$]);
+    suspend_change seen[$];
+    suspend.candidates(t, seen);
+    providers.delete();
+    from.delete();
+    foreach (seen[i]) begin
+      int p;
+      bit known;
+      p = suspend_history::provider_of(seen[i] == null ? 9'd0 : seen[i].value);
+      known = 0;
+      foreach (providers[j]) if (providers[j] == p) known = 1;
+      if (!known) begin
+        providers.push_back(p);
+        from.push_back(seen[i]);
+      end
+    end
+  endfunction
+
+  // Only a retail order, or an add of a provider that some value names,
+  // can tell the values apart.
+  function automatic bit suspend_matters(bit [95:0] w, ref int providers[$]);
+    if (providers.size() < 2) return 0;
+    if (gw_opcode(w) == OP_RETAIL) return 1;
+    if (gw_opcode(w) != OP_ADD) return 0;
+    foreach (providers[i]) if (providers[i] == gw_provider(w)) return 1;
+    return 0;
+  endfunction
+
+  // Adds taken on the edge before a change opens or after it closes
+  function automatic void suspend_edges(bit [95:0] w, longint t);
+    int was, now;
+    if (gw_opcode(w) != OP_ADD) return;
+    foreach (marks[i]) begin
+      was = suspend_history::provider_of(marks[i].previous);
+      now = suspend_history::provider_of(marks[i].value);
+      if (was == now || (gw_provider(w) != was && gw_provider(w) != now)) continue;
+      if (t == marks[i].first - 1) suspend_before++;
+      if (t == marks[i].last + 1) suspend_after++;
+    end
+  endfunction
+
   // ----------------------------------------------------------------
   // SRAM enables
   // ----------------------------------------------------------------
-  // The probe bench samples the pins of the ten SRAM wrappers in the
+  // The probe bench samples the pins of the ten SRAM macros in the
   // middle of every cycle. A cycle is judged once every message taken
   // by then has been through the model. This bench alone sees no pins.
   localparam int SRAM_KEEP = 8192;
@@ -503,15 +561,84 @@
   endfunction
 
   function automatic void process_next(logic [127:0] seen);
-    gw_item    m;
-    msg_result r;
-    int        need, held;
-    int        count_was;
+    gw_item        m;
+    msg_result     r;
+    int            count_was;
+    int            providers[$];
+    suspend_change from[$];
     m = pending.pop_front();
     count_was = model.resting;
-    if (trace) $display("%0d process message of %0d, halt state %0d", cycle, m.accepted, halt_state(m.data, m.accepted));
-    r = model.process(m.data, halt_state(m.data, m.accepted), seen);
+    suspend_choices(m.accepted, providers, from);
+    if (trace) $display("%0d process message of %0d, halt state %0d, suspended %0d", cycle, m.accepted,
+                        halt_state(m.data, m.accepted), providers[0]);
+    r = model.process(m.data, halt_state(m.data, m.accepted), seen, providers[0]);
+    message_done(m, r, count_was);
+  endfunction
+
+  // A message that can tell the SUSPEND values apart is held until its
+  // last word, then tried on a copy of the book with each value in turn.
+  gw_item       held_msg = null;
+  logic [127:0] held_word[$];
+  longint       held_edge[$];
+
+  function automatic bit words_match(msg_result r);
+    if (r.words.size() != held_word.size()) return 0;
+    foreach (r.words[i]) if (((held_word[i] ^ r.words[i].word) & r.words[i].care) !== 128'b0) return 0;
+    return 1;
+  endfunction
+
+  function automatic void resolve_held();
+    gw_item        m;
+    msg_result     r, tried;
+    book_model     chosen, trial;
+    int            count_was, halted;
+    int            providers[$];
+    suspend_change from[$];
+    string         why;
+    m = held_msg;
+    void'(pending.pop_front());
+    count_was = model.resting;
+    halted = halt_state(m.data, m.accepted);
+    suspend_choices(m.accepted, providers, from);
+    chosen = null;
+    why = "";
+    foreach (providers[i]) begin
+      trial = model.copy();
+      tried = trial.process(m.data, halted, held_word[0], providers[i]);
+      if (words_match(tried)) begin
+        if (chosen == null) begin
+          chosen = trial;
+          r = tried;
+          suspend.surely_seen(from[i]);
+        end
+      end else begin
+        why = {why, $sformatf("; with provider %0d suspended %0d words, want %0d", providers[i],
+                              held_word.size(), tried.words.size())};
+        foreach (tried.words[k])
+          if (k < held_word.size() && ((held_word[k] ^ tried.words[k].word) & tried.words[k].care) !== 128'b0) begin
+            why = {why, $sformatf(", word %0d:%s", k, tr_diff(held_word[k], tried.words[k].word, tried.words[k].care))};
+            break;
+          end
+      end
+    end
+    if (chosen == null)
+      fail($sformatf("message %h taken at %0d fits no one SUSPEND value (-1 for none)%s", m.data, m.accepted, why));
+    if (trace) $display("%0d message of %0d decided among %0d SUSPEND values", cycle, m.accepted, providers.size());
+    model = chosen;
+    suspend_held++;
+    message_done(m, r, count_was);
+    foreach (held_word[i]) tr_judge(held_word[i], held_edge[i]);
+    held_msg = null;
+    held_word.delete();
+    held_edge.delete();
+  endfunction
+
+  function automatic void message_done(gw_item m, msg_result r, int count_was);
+    int need, held;
     sram_plan(m.accepted, r, 1);
+    suspend_halts += r.suspend_halt;
+    suspend_skips += r.suspend_skips;
+    suspend_edges(m.data, m.accepted);
 
     // worst-case credits at acceptance
     need = (r.opcode == OP_RETAIL) ? DEPTH + 1 : 1;
@@ -577,9 +704,9 @@
     return 1;
   endfunction
 
-  function automatic void check_word_time(tr_expect e);
+  function automatic void check_word_time(tr_expect e, longint at);
     longint lat;
-    lat = cycle - e.accepted;
+    lat = at - e.accepted;
     case (e.kind)
       T_FILL: begin
         if (lat < 6) fail($sformatf("FILL %0d after %0d cycles, before cycle 6", e.fill_index, lat));
@@ -606,21 +733,49 @@
   // Trade-reporting word passed
   // ----------------------------------------------------------------
   function automatic void tr_passed(logic [127:0] d);
-    tr_expect e;
-    if (tr_q.size() == 0) begin
+    if (tr_q.size() == 0 && held_msg == null) begin
+      int            providers[$];
+      suspend_change from[$];
       if (pending.size() == 0) fail($sformatf("trade-reporting word %h with no message in flight", d));
-      process_next(d);
+      suspend_choices(pending[0].accepted, providers, from);
+      if (suspend_matters(pending[0].data, providers)) held_msg = pending[0];
+      else process_next(d);
+    end
+    if (held_msg != null) begin
+      if (trace) $display("%0d tr %h held", cycle, d);
+      held_word.push_back(d);
+      held_edge.push_back(cycle);
+      if (gw_opcode(held_msg.data) != OP_RETAIL || d[127:125] == 3'(T_RETAIL_DONE) || held_word.size() > DEPTH)
+        resolve_held();
+      return;
     end
+    tr_judge(d, cycle);
+  endfunction
+
+  function automatic void tr_judge(logic [127:0] d, longint at);
+    tr_expect e;
     e = tr_q.pop_front();
-    if (trace) $display("%0d tr %h", cycle, d);
+    if (trace) $display("%0d tr %h", at, d);
     if (((d ^ e.word) & e.care) !== 128'b0)
       fail($sformatf("trade-reporting word %h, want %h:%s", d, e.word, tr_diff(d, e.word, e.care)));
     words_seen++;
-    check_word_time(e);
-    foreach (e.events[i]) counters.close_event(e.events[i], cycle);
-    tr_pass.push_back(cycle);
+    check_word_time(e, at);
+    foreach (e.events[i]) counters.close_event(e.events[i], at);
+    tr_pass.push_back(at);
     if (tr_pass.size() > 32) void'(tr_pass.pop_front());
 
+    // outcomes by reference
+    case (e.kind)
+      T_ADD_ACK: status_of[d[57:26]] = d[124:122];
+      T_RETAIL_DONE: begin
+        status_of[d[57:26]] = d[124:122];
+        filled_of[d[57:26]] = d[89:74];
+      end
+      T_CANCEL_ACK: status_of[d[57:26]] = d[124:122];
+      T_FILL: fill_slots[d[57:26]].push_back(d[102:94]);
+      default: ;
+    endcase
+
     // unknown tags learnt
     if (e.slot >= 0 && e.care[93:90] != 4'hf && !$isunknown(d[93:90])) model.learn_tag(e.slot, d[93:90]);
 
@@ -667,10 +822,10 @@
     if ((sustain_retail && e.kind == T_RETAIL_DONE) ||
         (sustain_add && (e.kind == T_ADD_ACK || e.kind == T_CANCEL_ACK))) begin
       if (sustain_last >= 0) begin
-        sustain_sum += cycle - sustain_last;
+        sustain_sum += at - sustain_last;
         sustain_n++;
       end
-      sustain_last = cycle;
+      sustain_last = at;
     end
   endfunction
 
@@ -743,7 +898,10 @@
       checks.delete(i);
       i--;
     end
-    if (cycle % 256 == 0) counters.prune(earliest - 8);
+    if (cycle % 256 == 0) begin
+      counters.prune(earliest - 8);
+      suspend.prune((pending.size() != 0) ? pending[0].accepted : cycle);
+    end
   endfunction
 
   // ----------------------------------------------------------------
@@ -901,6 +1059,10 @@
       sram_from[t % SRAM_KEEP] = -1;
     end
 
+    held_msg = null;
+    held_word.delete();
+    held_edge.delete();
+
     // An add cut short by the reset may or may not have written its tag.
     while (pending.size() != 0) begin
       gw_item    m;
@@ -965,6 +1127,7 @@
   int          ar_wait    = 0;
   int          r_wait     = 0;
   reg_change   wr_change  = null;
+  suspend_change wr_suspend = null;
   clear_window wr_clear   = null;
   bit          p_b_hold   = 0;
   logic [1:0]  p_bresp    = '0;
@@ -974,7 +1137,7 @@
   int          axi_ops    = 0;
 
   function automatic bit listed(bit [11:0] addr);
-    return addr[1:0] == 0 && addr <= 12'h03C;
+    return addr[1:0] == 0 && addr <= A_SUSPEND;
   endfunction
 
   function automatic bit [1:0] write_resp(bit [11:0] addr);
@@ -994,6 +1157,12 @@
     r = reg_slot(wr_cur.addr);
     m = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
     if (r == 0) m &= 32'h7;
+    if (r == SUSPEND_REG) begin
+      m &= 32'h1ff;
+      wr_suspend = suspend.change(cycle, NEVER, reg_now[r], (reg_now[r] & ~m) | (wr_cur.data & m), 0);
+      marks.push_back(wr_suspend);
+      if (marks.size() > 8) void'(marks.pop_front());
+    end
     if (r >= 0) begin
       reg_record(r, cycle, NEVER, NEVER, (reg_now[r] & ~m) | (wr_cur.data & m));
       wr_change = reg_hist[$];
@@ -1020,7 +1189,7 @@
         fail($sformatf("CLEAR read %h, want 0", axi_rdata));
       else if (r >= 0 && !axi_value_ok(r, rd_cur.addr_edge, axi_rdata))
         fail($sformatf("register 0x%03h read %h, want %h", a, axi_rdata, reg_now[r]));
-      else if (a == A_STATUS || a >= A_COUNT0) begin
+      else if (a == A_STATUS || (a >= A_COUNT0 && r < 0)) begin
         read_check c;
         c = new();
         c.index = (a == A_STATUS) ? -1 : (a - A_COUNT0) / 4;
@@ -1079,11 +1248,13 @@
         wr_change.core_last = cycle + 6;
       end
       if (wr_clear != null) wr_clear.stop = cycle + 6;
+      if (wr_suspend != null) wr_suspend.last = cycle + 6;
       wr_cur.resp = axi_bresp;
       wr_cur.done = 1;
       wr_cur = null;
       wr_change = null;
       wr_clear = null;
+      wr_suspend = null;
       aw_taken = 0;
       w_taken = 0;
       wr_applied = 0;
@@ -1122,6 +1293,7 @@
         wr_change.axi_last = cycle;
         wr_change.core_last = cycle + 16;
       end
+      if (wr_suspend != null) wr_suspend.last = cycle + 16;
       wr_cur.aborted = 1;
       wr_cur.done = 1;
       wr_cur = null;
@@ -1133,13 +1305,15 @@
     end
     wr_change = null;
     wr_clear = null;
+    wr_suspend = null;
     aw_taken = 0;
     w_taken = 0;
     wr_applied = 0;
     ar_taken = 0;
     p_b_hold = 0;
     p_r_hold = 0;
-    for (int r = 0; r < 5; r++) reg_record(r, cycle, cycle, cycle + 16, 0);
+    void'(suspend.change(cycle + 1, cycle + 16, reg_now[SUSPEND_REG], 0, 1));
+    for (int r = 0; r < 6; r++) reg_record(r, cycle, cycle, cycle + 16, 0);
     n_awvalid = 0;
     n_wvalid = 0;
     n_bready = 0;
@@ -1161,6 +1335,7 @@
   int gen_long_pct = 0;
   int gen_count    = 0;
   int axi_mode     = 0;
+  int suspend_pct  = 0;
 
   function automatic bit [31:0] new_ref();
     next_ref++;
@@ -1316,6 +1491,20 @@
     op.addr_delay = range(0, 3);
     op.data_delay = range(0, 3);
     op.resp_delay = range(-1, 3);
+    if (suspend_pct > 0 && range(0, 99) < suspend_pct) begin
+      op.addr = A_SUSPEND;
+      op.write = (range(0, 3) != 0);
+      if (op.write) begin
+        op.data = rnd() & ~32'h1ff;
+        op.data[7:0] = (range(0, 4) == 0) ? 8'(range(0, 255)) : 8'(range(0, 7));
+        op.data[8] = (range(0, 4) < 3);
+        op.strb = (range(0, 3) == 0) ? 4'(range(0, 15)) : 4'hf;
+        wr_q.push_back(op);
+      end else begin
+        rd_q.push_back(op);
+      end
+      return;
+    end
     r = range(0, 99);
     if (r < 55) begin
       op.write = 0;
@@ -1817,6 +2006,7 @@
       gen_cancel = 25;
     end
     axi_mode = 1;
+    suspend_pct = 25;
     tr_low_pct = 15;
     md_low_pct = 25;
     burst_max = 4;
@@ -1841,9 +2031,11 @@
     while (gen_count < 3000) tick();
     gen_mode = 0;
     axi_mode = 0;
+    suspend_pct = 0;
     wait_idle();
     set_ctrl(1);
     for (int i = 0; i < 4; i++) axi_write(A_HALT0 + 4 * i, 0);
+    axi_write(A_SUSPEND, 0);
   endtask
 
   // ----------------------------------------------------------------
@@ -2594,12 +2786,12 @@
   task automatic test_registers();
     bit [31:0] v;
     axi_op     w, r;
-    bit [11:0] bad[$] = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
+    bit [11:0] bad[$] = '{12'h048, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
                           12'h003, 12'h005, 12'h00E, 12'h03F, 12'h023};
     power_up();
 
     // every listed register
-    for (int a = 0; a < 16; a++) axi_read(4 * a, v);
+    for (int a = 0; a <= 16; a++) axi_read(4 * a, v);
 
     // CTRL with strobes and unused bits
     axi_write(A_CTRL, 32'hffff_ffff, 4'h0);
@@ -2809,6 +3001,385 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Provider suspension
+  // ----------------------------------------------------------------
+  task automatic expect_read(bit [11:0] addr, bit [31:0] want);
+    bit [31:0] v;
+    axi_read(addr, v);
+    if (v !== want) fail($sformatf("register 0x%03h read %h, want %h", addr, v, want));
+  endtask
+
+  function automatic void expect_status(bit [31:0] reference, int status);
+    if (!status_of.exists(reference)) fail($sformatf("message %h not answered", reference));
+    if (status_of[reference] != status)
+      fail($sformatf("message %h answered with status %0d, want %0d", reference, status_of[reference], status));
+  endfunction
+
+  // Total filled and the adds filled, in sweep order
+  function automatic void expect_fills(bit [31:0] reference, int total, bit [31:0] adds[$]);
+    string got, want;
+    bit    bad;
+    int    slots[$];
+    expect_status(reference, S_OK);
+    if (fill_slots.exists(reference)) slots = fill_slots[reference];
+    bad = (filled_of[reference] != total) || (slots.size() != adds.size());
+    got = "";
+    want = "";
+    foreach (slots[i]) got = {got, $sformatf(" %0d", slots[i])};
+    foreach (adds[i]) begin
+      if (!ack_slot.exists(adds[i])) fail($sformatf("add %h not acknowledged", adds[i]));
+      want = {want, $sformatf(" %0d", ack_slot[adds[i]])};
+      if (i < slots.size() && slots[i] != ack_slot[adds[i]]) bad = 1;
+    end
+    if (bad)
+      fail($sformatf("retail order %h filled %0d from slots%s, want %0d from slots%s", reference,
+                     filled_of[reference], got, total, want));
+  endfunction
+
+  task automatic set_suspend(int provider, bit enable);
+    axi_write(A_SUSPEND, {23'd0, enable, 8'(provider)});
+    tick(8);
+  endtask
+
+  task automatic suspend_registers(int provider);
+    bit [31:0] v;
+    bit [31:0] a;
+
+    // ID revision and reset value
+    expect_read(A_ID, 32'h5250_0802);
+    expect_read(A_SUSPEND, 0);
+
+    // unused bits and strobes
+    axi_write(A_SUSPEND, 32'hffff_ffff, 4'h1);
+    expect_read(A_SUSPEND, 32'h0000_00ff);
+    axi_write(A_SUSPEND, 32'hffff_ff00, 4'h2);
+    expect_read(A_SUSPEND, 32'h0000_01ff);
+    axi_write(A_SUSPEND, 32'h0000_0000, 4'h1);
+    expect_read(A_SUSPEND, 32'h0000_0100);
+    axi_write(A_SUSPEND, 32'hffff_fe00, 4'he);
+    expect_read(A_SUSPEND, 32'h0000_0000);
+    axi_write(A_SUSPEND, 32'hffff_ffff, 4'hc);
+    expect_read(A_SUSPEND, 32'h0000_0000);
+    axi_write(A_SUSPEND, 32'hffff_ffff, 4'h0);
+    expect_read(A_SUSPEND, 32'h0000_0000);
+    axi_write(A_SUSPEND, 32'hffff_ffff);
+    expect_read(A_SUSPEND, 32'h0000_01ff);
+    for (int k = 0; k < 16; k++) begin
+      axi_write(A_SUSPEND, 32'h5a5a_5a5a ^ (k * 32'h1111_1111), k[3:0]);
+      axi_read(A_SUSPEND, v);
+    end
+    axi_write(A_SUSPEND, 0);
+    tick(8);
+
+    // PROVIDER by strobe 0 alone, then ENABLE by strobe 1 alone
+    axi_write(A_SUSPEND, 32'hffff_ff00 | provider, 4'h1);
+    expect_read(A_SUSPEND, provider);
+    tick(8);
+    a = send_add(provider, 20, 0, 3, 10, 1);
+    wait_idle();
+    expect_status(a, S_OK);
+    axi_write(A_SUSPEND, 32'h0000_01ff, 4'h2);
+    expect_read(A_SUSPEND, 32'h100 | provider);
+    tick(8);
+    a = send_add(provider, 20, 0, 3, 10, 1);
+    wait_idle();
+    expect_status(a, S_HALTED);
+    axi_write(A_SUSPEND, 32'hffff_feff, 4'h2);
+    expect_read(A_SUSPEND, provider);
+    tick(8);
+    a = send_add(provider, 20, 0, 3, 10, 1);
+    wait_idle();
+    expect_status(a, S_OK);
+  endtask
+
+  task automatic suspend_checks(int provider, int other);
+    bit [31:0] early, a, b, r;
+    bit [95:0] c, d;
+    bit [31:0] filled[$];
+    int        free;
+
+    // statuses in the order of the checks
+    early = send_add(provider, 21, 1, 4, 30, 5);
+    wait_idle();
+    set_suspend(provider, 1);
+    axi_write(A_CLEAR, 1);
+    tick(8);
+    a = send_add(provider, 21, 1, 4, 30, 5);
+    b = send_add(other, 21, 1, 4, 30, 5);
+    c = add_word(provider, 21, 1, 4, 30, 0);
+    void'(send(c));
+    d = add_word(provider, 21, 1, 4, 30, 31);
+    void'(send(d));
+    void'(send(make_gw(0, provider, 21, 1, 0, 0, 0, new_ref())));
+    wait_idle();
+    expect_status(a, S_HALTED);
+    expect_status(b, S_OK);
+    expect_status(gw_ref(c), S_BAD_FIELD);
+    expect_status(gw_ref(d), S_BAD_FIELD);
+    expect_read(A_COUNT0 + 4 * C_REJECT, 4);
+    expect_read(A_COUNT0 + 4 * C_ADD, 1);
+
+    // a retail order of the suspended member is taken
+    r = send_retail(provider, 21, 0, 0, 12);
+    wait_idle();
+    filled = '{b};
+    expect_fills(r, 12, filled);
+
+    // halted symbol and suspended provider
+    axi_write(A_HALT0, 32'h1 << 21);
+    tick(8);
+    a = send_add(provider, 21, 1, 4, 30, 5);
+    b = send_add(other, 21, 1, 4, 30, 5);
+    wait_idle();
+    expect_status(a, S_HALTED);
+    expect_status(b, S_HALTED);
+    axi_write(A_HALT0, 0);
+    tick(8);
+
+    // the suspended provider still cancels
+    a = send_cancel_of(early);
+    wait_idle();
+    expect_status(a, S_OK);
+
+    // sweep over suspended and other orders of one level
+    set_suspend(provider, 0);
+    begin
+      bit [31:0] p1, p2, p3, q1, q2, r1, r2, r3;
+      p1 = send_add(provider, 30, 1, 7, 10, 1);
+      q1 = send_add(other, 30, 1, 7, 10, 1);
+      p2 = send_add(provider, 30, 1, 7, 10, 1);
+      q2 = send_add(other, 30, 1, 7, 10, 1);
+      p3 = send_add(provider, 30, 1, 7, 10, 1);
+      wait_idle();
+      set_suspend(provider, 1);
+      r1 = send_retail(9, 30, 0, 7, 15);
+      r2 = send_retail(9, 30, 0, 7, 100);
+      wait_idle();
+      set_suspend(provider, 0);
+      r3 = send_retail(9, 30, 0, 7, 100);
+      wait_idle();
+      filled = '{q1, q2};
+      expect_fills(r1, 15, filled);
+      filled = '{q2};
+      expect_fills(r2, 5, filled);
+      filled = '{p1, p2, p3};
+      expect_fills(r3, 30, filled);
+    end
+
+    // suspension and minimum size in one sweep
+    begin
+      bit [31:0] p1, p2, q1, q2, q3, r1, r2;
+      p1 = send_add(provider, 31, 0, 7, 10, 1);
+      q1 = send_add(other, 31, 0, 7, 50, 40);
+      q2 = send_add(other, 31, 0, 7, 10, 1);
+      p2 = send_add(provider, 31, 0, 6, 10, 1);
+      q3 = send_add(other, 31, 0, 6, 5, 1);
+      wait_idle();
+      set_suspend(provider, 1);
+      r1 = send_retail(9, 31, 1, 0, 20);
+      wait_idle();
+      set_suspend(provider, 0);
+      r2 = send_retail(9, 31, 1, 0, 60);
+      wait_idle();
+      filled = '{q2, q3};
+      expect_fills(r1, 15, filled);
+      filled = '{p1, q1};
+      expect_fills(r2, 60, filled);
+      void'(send_cancel_of(p2));
+      wait_idle();
+    end
+
+    // depth orders of the suspended provider ahead of another one
+    begin
+      bit [31:0] heads[$];
+      bit [31:0] q, r1, r2;
+      for (int i = 0; i < DEPTH; i++) heads.push_back(send_add(provider, 40, 0, 7, 10, 1));
+      q = send_add(other, 40, 0, 6, 10, 1);
+      wait_idle();
+      set_suspend(provider, 1);
+      r1 = send_retail(9, 40, 1, 0, 1000);
+      wait_idle();
+      filled.delete();
+      expect_fills(r1, 0, filled);
+      a = send_cancel_of(heads[3]);
+      r2 = send_retail(9, 40, 1, 0, 1000);
+      wait_idle();
+      expect_status(a, S_OK);
+      filled = '{q};
+      expect_fills(r2, 10, filled);
+      foreach (heads[i]) if (i != 3) void'(send_cancel_of(heads[i]));
+      wait_idle();
+    end
+
+    // full pool: HALTED comes before POOL_FULL
+    set_suspend(provider, 0);
+    free = SLOTS - model.resting;
+    for (int i = 0; i < free; i++) void'(send_add(other, 50 + i % 8, i % 2, i % 8, 3, 1));
+    wait_idle();
+    set_suspend(provider, 1);
+    a = send_add(provider, 59, 0, 2, 10, 1);
+    b = send_add(other, 59, 0, 2, 10, 1);
+    wait_idle();
+    expect_status(a, S_HALTED);
+    expect_status(b, S_POOL_FULL);
+
+    // a core reset keeps SUSPEND
+    core_reset(4);
+    wait_idle();
+    expect_read(A_SUSPEND, 32'h100 | provider);
+    a = send_add(provider, 59, 0, 2, 10, 1);
+    wait_idle();
+    expect_status(a, S_HALTED);
+
+    // an AXI reset clears it
+    axi_reset(4);
+    tick(4);
+    expect_read(A_SUSPEND, 0);
+    expect_read(A_CTRL, 0);
+    set_ctrl(1);
+    a = send_add(provider, 59, 0, 2, 10, 1);
+    wait_idle();
+    expect_status(a, S_OK);
+    read_counters();
+  endtask
+
+  // Values before and after a write: ENABLE set and cleared, and PROVIDER
+  // changed under ENABLE
+  function automatic void suspend_pair(int k, int provider, int other, output bit [31:0] was,
+                                       output bit [31:0] now);
+    bit [31:0] cleared, first, second;
+    cleared = provider;
+    first = 32'h100 | provider;
+    second = 32'h100 | other;
+    case (k % 6)
+      0: begin was = cleared; now = first;   end
+      1: begin was = first;   now = cleared; end
+      2: begin was = cleared; now = second;  end
+      3: begin was = second;  now = first;   end
+      4: begin was = first;   now = second;  end
+      default: begin was = second; now = cleared; end
+    endcase
+  endfunction
+
+  // Adds of the provider every 4 cycles across one SUSPEND write, and
+  // retail orders every 20 cycles over a level of both providers, with
+  // the write moved through every phase of both streams.
+  task automatic suspend_windows(int provider, int other);
+    axi_op op;
+    for (int k = 0; k < 32; k++) begin
+      bit [31:0] was, now;
+      suspend_pair(k, provider, other, was, now);
+      axi_write(A_SUSPEND, was);
+      tick(8 + k % 4);
+      paced = 1;
+      for (int i = 0; i < 24; i++) void'(send(add_word((i % 3 == 2) ? other : provider, 60 + k % 4, i % 2, i % 8, 5, 1)));
+      tick(12 + (k / 4) % 8);
+      op = axi_op_new(1, A_SUSPEND, now, 4'hf, k % 3, (k / 3) % 3, (k / 9) % 3);
+      axi_wait(op);
+      wait_idle();
+      paced = 0;
+      core_reset(4);
+      wait_idle();
+    end
+
+    for (int k = 0; k < 24; k++) begin
+      bit [31:0] was, now;
+      axi_write(A_SUSPEND, 0);
+      tick(8);
+      for (int i = 0; i < 40; i++) void'(send_add((i % 2) ? other : provider, 64, 1, 7, 1, 1));
+      wait_idle();
+      suspend_pair(k, provider, other, was, now);
+      axi_write(A_SUSPEND, was);
+      tick(8 + k % 2);
+      paced = 1;
+      for (int i = 0; i < 5; i++) void'(send_retail(9, 64, 0, 7, DEPTH));
+      tick(25 + k);
+      op = axi_op_new(1, A_SUSPEND, now, 4'hf, k % 2, (k / 2) % 3, k % 3);
+      axi_wait(op);
+      wait_idle();
+      paced = 0;
+      core_reset(4);
+      wait_idle();
+    end
+    if (suspend_before == 0 || suspend_after == 0)
+      fail($sformatf("adds on the edge before a SUSPEND write opened %0d, after it closed %0d; want both",
+                     suspend_before, suspend_after));
+  endtask
+
+  // Sustained streams with a suspended provider in the book
+  task automatic suspend_rates(int provider, int other);
+    set_suspend(provider, 0);
+    for (int i = 0; i < 240; i++) void'(send_add((i % 3 == 0) ? other : provider, i % 32, (i / 32) % 2, range(0, 7), range(5, 40), 1));
+    wait_idle();
+    set_suspend(provider, 1);
+    paced = 1;
+    lat_count = 0;
+    lat_min = NEVER;
+    lat_max = -1;
+    sustain_start(1);
+    for (int i = 0; i < 60; i++) void'(send_retail(range(0, 255), range(0, 31), range(0, 1), range(0, 3), range(20, 120)));
+    wait_idle();
+    sustain_stop("suspend_retail_interval_cycles", RETAIL_GAP);
+    if (lat_count == 0 || lat_min != DONE_AT || lat_max != DONE_AT)
+      fail($sformatf("RETAIL_DONE after %0d to %0d cycles with a provider suspended, want %0d", lat_min, lat_max, DONE_AT));
+    sustain_start(0);
+    for (int i = 0; i < 60; i++) void'(send_add((i % 2) ? other : provider, range(0, 31), range(0, 1), range(0, 7), 10, 1));
+    wait_idle();
+    sustain_stop("suspend_add_interval_cycles", OTHER_GAP);
+    paced = 0;
+    core_reset(4);
+    wait_idle();
+  endtask
+
+  // AXI resets in random traffic with a provider suspended
+  task automatic suspend_axi_resets(int provider);
+    axi_op op;
+    gen_base = 100;
+    gen_symbols = 4;
+    gen_gap_pct = 10;
+    tr_low_pct = 5;
+    md_low_pct = 5;
+    burst_max = 3;
+    suspend_pct = 20;
+    axi_mode = 1;
+    gen_mode = 1;
+    for (int k = 0; k < 10; k++) begin
+      tick(range(150, 300));
+      fork
+        axi_reset(range(4, 8), 0.1 * range(1, 9));
+        begin
+          tick(2);
+          op = axi_op_new(1, A_CTRL, 1);
+          void'(axi_op_new(1, A_SUSPEND, 32'h100 | provider));
+        end
+      join
+      axi_wait(op);
+    end
+    gen_mode = 0;
+    axi_mode = 0;
+    suspend_pct = 0;
+    tr_low_pct = 0;
+    md_low_pct = 0;
+    wait_idle();
+    set_ctrl(1);
+    for (int i = 0; i < 4; i++) axi_write(A_HALT0 + 4 * i, 0);
+    axi_write(A_SUSPEND, 0);
+    tick(8);
+  endtask
+
+  task automatic test_suspend();
+    int provider, other;
+    power_up();
+    provider = 5 + seed % 3;
+    other = 1;
+    suspend_registers(provider);
+    suspend_checks(provider, other);
+    suspend_windows(provider, other);
+    suspend_rates(provider, other);
+    suspend_axi_resets(provider);
+  endtask
+
+  // ----------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------
   task automatic finish_run();
@@ -2829,6 +3400,10 @@
     $display("%0d messages, %0d trade-reporting words, %0d indicator words, %0d AXI accesses, %0d reads judged, %0d core and %0d AXI resets",
              accept_count, words_seen, md_seen_n, axi_ops, reads_checked, core_resets, axi_resets);
     $display("%0d level sizes back under the cap", cap_returns);
+    $display("%0d adds halted and %0d resting orders skipped by SUSPEND, %0d messages decided among SUSPEND values, %0d and %0d adds next to a write's window",
+             suspend_halts, suspend_skips, suspend_held, suspend_before, suspend_after);
+    if ((test_name == "random" || test_name == "suspend") && (suspend_halts == 0 || suspend_skips == 0 || suspend_held == 0))
+      fail("no add halted, no resting order skipped or no message decided by SUSPEND");
     if (sram_probed) begin
       sram_judge();
       if (sram_judged == 0 || cycle - sram_next > 2) fail("SRAM enables not judged to the end of the run");
@@ -2861,6 +3436,7 @@
       "minreset":  test_minreset();
       "registers": test_registers();
       "wraps":     test_wraps();
+      "suspend":   test_suspend();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();

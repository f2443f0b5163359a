// ----------------------------------------------------------------
// book_model.sv
// Reference book, message results and counters
// ----------------------------------------------------------------

`timescale 1ns/1ps

package book_model_pkg;

  // ----------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------
  localparam int     DEPTH = 8;
  localparam int     SLOTS = 512;
  localparam int     LISTS = 2048;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int OP_RETAIL = 1;
  localparam int OP_ADD    = 2;
  localparam int OP_CANCEL = 3;

  localparam int T_FILL        = 1;
  localparam int T_RETAIL_DONE = 2;
  localparam int T_ADD_ACK     = 3;
  localparam int T_CANCEL_ACK  = 4;
  localparam int T_BAD_MESSAGE = 5;

  localparam int S_OK         = 0;
  localparam int S_BAD_OPCODE = 1;
  localparam int S_BAD_FIELD  = 2;
  localparam int S_HALTED     = 3;
  localparam int S_POOL_FULL  = 4;
  localparam int S_NOT_FOUND  = 5;

  // counter index n sits at register address 0x020 + 4 n
  localparam int C_RETAIL    = 0;
  localparam int C_ADD       = 1;
  localparam int C_CANCEL    = 2;
  localparam int C_REJECT    = 3;
  localparam int C_FILL      = 4;
  localparam int C_FILL_QTY  = 5;
  localparam int C_INDICATOR = 6;
  localparam int C_STALL     = 7;
  localparam int COUNTERS    = 8;

  // ----------------------------------------------------------------
  // Gateway word fields
  // ----------------------------------------------------------------
  function automatic int gw_opcode(bit [95:0] w);   return w[95:92]; endfunction
  function automatic int gw_provider(bit [95:0] w); return w[91:84]; endfunction
  function automatic int gw_symbol(bit [95:0] w);   return w[83:77]; endfunction
  function automatic int gw_side(bit [95:0] w);     return w[76];    endfunction
  function automatic int gw_level(bit [95:0] w);    return w[75:73]; endfunction
  function automatic int gw_quantity(bit [95:0] w); return w[72:57]; endfunction
  function automatic int gw_minimum(bit [95:0] w);  return w[56:41]; endfunction
  function automatic int gw_slot(bit [95:0] w);     return w[56:48]; endfunction
  function automatic int gw_tag(bit [95:0] w);      return w[47:44]; endfunction
  function automatic bit [31:0] gw_ref(bit [95:0] w); return w[40:9]; endfunction

  function automatic bit [95:0] make_gw(int opcode, int provider, int symbol, int side,
                                        int level, int quantity, int minimum,
                                        bit [31:0] reference);
    bit [95:0] w;
    w = '0;
    w[95:92] = opcode[3:0];
    w[91:84] = provider[7:0];
    w[83:77] = symbol[6:0];
    w[76]    = side[0];
    w[75:73] = level[2:0];
    w[72:57] = quantity[15:0];
    w[56:41] = minimum[15:0];
    w[40:9]  = reference;
    return w;
  endfunction

  function automatic bit [95:0] make_cancel(int provider, int symbol, int side, int slot,
                                            int tag, bit [31:0] reference);
    bit [95:0] w;
    w = make_gw(OP_CANCEL, provider, symbol, side, 0, 0, 0, reference);
    w[56:48] = slot[8:0];
    w[47:44] = tag[3:0];
    return w;
  endfunction

  // ----------------------------------------------------------------
  // Trade-reporting word fields
  // ----------------------------------------------------------------
  function automatic bit [127:0] make_tr(int kind, int status, int provider, int symbol,
                                         int side, int level, int slot, int tag,
                                         int qty_a, int qty_b, bit [31:0] reference,
                                         int index, int seq);
    bit [127:0] w;
    w = '0;
    w[127:125] = kind[2:0];
    w[124:122] = status[2:0];
    w[121:114] = provider[7:0];
    w[113:107] = symbol[6:0];
    w[106]     = side[0];
    w[105:103] = level[2:0];
    w[102:94]  = slot[8:0];
    w[93:90]   = tag[3:0];
    w[89:74]   = qty_a[15:0];
    w[73:58]   = qty_b[15:0];
    w[57:26]   = reference;
    w[25:22]   = index[3:0];
    w[21:0]    = seq[21:0];
    return w;
  endfunction

  localparam bit [127:0] TAG_BITS = 128'h3c << 88;

  // List the fields that differ between two words under a care mask
  function automatic string tr_diff(logic [127:0] seen, bit [127:0] want, bit [127:0] care);
    string s;
    int    hi[13] = '{127, 124, 121, 113, 106, 105, 102, 93, 89, 73, 57, 25, 21};
    int    lo[13] = '{125, 122, 114, 107, 106, 103, 94, 90, 74, 58, 26, 22, 0};
    string nm[13] = '{"type", "status", "provider", "symbol", "side", "level", "slot",
                      "tag", "qty_a", "qty_b", "ref", "index", "seq"};
    s = "";
    for (int f = 0; f < 13; f++) begin
      logic [127:0] a;
      bit   [127:0] b;
      bit   [127:0] m;
      m = '0;
      for (int i = lo[f]; i <= hi[f]; i++) m[i] = care[i];
      a = seen & m;
      b = want & m;
      if (a !== b)
        s = {s, $sformatf(" %s=%0h(want %0h)", nm[f], (seen >> lo[f]) & ((128'h1 << (hi[f] - lo[f] + 1)) - 1),
                           (want >> lo[f]) & ((128'h1 << (hi[f] - lo[f] + 1)) - 1))};
    end
    return s;
  endfunction

  // ----------------------------------------------------------------
  // Expected output word
  // ----------------------------------------------------------------
  class tr_expect;
    bit [127:0] word;
    bit [127:0] care;
    int         kind;
    int         status;
    int         fill_index;
    int         slot;
    int         events[$];
    longint     accepted;
  endclass

  // ----------------------------------------------------------------
  // SRAM use in one engine cycle
  // ----------------------------------------------------------------
  // Cycle n of a message begins n clk_core edges after the edge on which
  // its gateway word passes. The level SRAMs share one word address and
  // the banks have one each. A bank word is judged only where its bit of
  // word_known is set. stale_read stands for at most one read of either
  // bank at any word, where the slot is a stale one that nothing uses and
  // that can be unknown in a four-state simulator.
  typedef struct packed {
    bit       care;
    bit [7:0] level_read;
    bit [7:0] level_write;
    bit [7:0] level_word;
    bit [1:0] bank_read;
    bit [1:0] bank_write;
    bit [1:0] word_known;
    bit [7:0] bank0_word;
    bit [7:0] bank1_word;
    bit       stale_read;
  } sram_use;

  localparam sram_use SRAM_IDLE = '{care: 1, default: 0};

  function automatic sram_use bank_access(sram_use u, int slot, bit write);
    if (write) u.bank_write[slot % 2] = 1;
    else u.bank_read[slot % 2] = 1;
    u.word_known[slot % 2] = 1;
    if (slot % 2) u.bank1_word = 8'(slot / 2);
    else u.bank0_word = 8'(slot / 2);
    return u;
  endfunction

  // ----------------------------------------------------------------
  // Result of one message
  // ----------------------------------------------------------------
  class msg_result;
    int        opcode;
    int        kind;
    int        status;
    int        seq;
    tr_expect  words[$];
    bit        has_md;
    bit [15:0] md_word;
    int        alloc_slot = -1;
    int        fills;
    int        fill_quantity;
    int        resting_after;
    sram_use   sram[$];
  endclass

  // ----------------------------------------------------------------
  // Book
  // ----------------------------------------------------------------
  class book_model;
    bit        used[SLOTS];
    bit [7:0]  provider[SLOTS];
    bit [6:0]  symbol[SLOTS];
    bit        side[SLOTS];
    bit [2:0]  level[SLOTS];
    bit [15:0] quantity[SLOTS];
    bit [15:0] minimum[SLOTS];
    bit [3:0]  tag[SLOTS];
    bit        tag_known[SLOTS];
    int        lists[LISTS][$];
    int        last_slot;
    int        seq;
    int        resting;

    function new();
      for (int s = 0; s < SLOTS; s++) begin
        tag[s] = 0;
        tag_known[s] = 0;
      end
      core_reset();
    endfunction

    // core reset keeps records and tags
    function void core_reset();
      for (int s = 0; s < SLOTS; s++) used[s] = 0;
      for (int l = 0; l < LISTS; l++) lists[l].delete();
      last_slot = SLOTS - 1;
      seq = 0;
      resting = 0;
    endfunction

    // slot the next add would take
    function int next_free();
      int s;
      s = (last_slot + 1) % SLOTS;
      for (int n = 0; n < SLOTS && used[s]; n++) s = (s + 1) % SLOTS;
      return s;
    endfunction

    function void forget_tag(int slot);
      tag_known[slot] = 0;
    endfunction

    function void learn_tag(int slot, int value);
      tag[slot] = value[3:0];
      tag_known[slot] = 1;
    endfunction

    static function int list_of(int sym, int sd, int lv);
      return sym * 16 + sd * 8 + lv;
    endfunction

    function bit [7:0] mask(int sym, int sd);
      bit [7:0] m;
      for (int lv = 0; lv < 8; lv++) m[lv] = (lists[list_of(sym, sd, lv)].size() != 0);
      return m;
    endfunction

    // aggregate of one list, capped as the acknowledgments carry it
    function int level_size(int sym, int sd, int lv);
      longint sum;
      int     l;
      l = list_of(sym, sd, lv);
      sum = 0;
      foreach (lists[l][i]) sum += quantity[lists[l][i]];
      return (sum > 65535) ? 65535 : int'(sum);
    endfunction

    // unlink and free
    function void unlink(int s);
      int l;
      l = list_of(symbol[s], side[s], level[s]);
      for (int i = 0; i < lists[l].size(); i++) begin
        if (lists[l][i] == s) begin
          lists[l].delete(i);
          break;
        end
      end
      used[s] = 0;
      resting--;
    endfunction

    function tr_expect expect_word(bit [127:0] w, int kind, int status);
      tr_expect e;
      e = new();
      e.word = w;
      e.care = '1;
      e.kind = kind;
      e.status = status;
      e.fill_index = -1;
      e.slot = -1;
      return e;
    endfunction

    // ------------------------------------------------------------
    // One gateway message, taken in order. halted is 0, 1 or 2 (either
    // value possible); an outcome the model cannot decide on its own is
    // read from seen, the first trade-reporting word of the message.
    // ------------------------------------------------------------
    function msg_result process(bit [95:0] w, int halted, logic [127:0] seen);
      msg_result r;
      int        op, prov, sym, sd, lv, qty, mn;
      bit [31:0] rf;
      int        status;
      bit [7:0]  old_mask, new_mask;
      int        md_side;
      sram_use   u[2 * DEPTH + 4];

      r = new();
      op   = gw_opcode(w);
      prov = gw_provider(w);
      sym  = gw_symbol(w);
      sd   = gw_side(w);
      lv   = gw_level(w);
      qty  = gw_quantity(w);
      mn   = gw_minimum(w);
      rf   = gw_ref(w);
      r.opcode = op;
      r.seq = seq;
      seq = (seq + 1) % (1 << 22);
      r.fills = 0;
      r.fill_quantity = 0;
      r.has_md = 0;

      // checks in order
      status = S_OK;
      if (op < 1 || op > 3) status = S_BAD_OPCODE;
      else if (w[8:0] != 0) status = S_BAD_FIELD;
      else if (op == OP_RETAIL && (mn != 0 || qty == 0)) status = S_BAD_FIELD;
      else if (op == OP_ADD && (qty == 0 || mn == 0 || mn > qty)) status = S_BAD_FIELD;
      else if (op == OP_CANCEL && (lv != 0 || qty != 0 || w[43:41] != 0)) status = S_BAD_FIELD;
      else if (op != OP_CANCEL && halted != 0) begin
        if (halted == 1) status = S_HALTED;
        else if (seen[124:122] === 3'(S_HALTED)) status = S_HALTED;
      end
      if (status == S_OK && op == OP_ADD && resting == SLOTS) status = S_POOL_FULL;
      r.status = status;

      // SRAM reads of cycle 0, which do not wait for the status
      foreach (u[n]) begin
        u[n] = SRAM_IDLE;
        u[n].level_word = {sym[6:0], sd[0] ^ (op == OP_RETAIL)};
      end
      case (op)
        OP_RETAIL: u[0].level_read = 8'hff;
        OP_ADD: begin
          u[0].level_read = 8'd1 << lv;
          if (resting < SLOTS) u[0] = bank_access(u[0], next_free(), 0);
          else u[0].stale_read = 1;
        end
        OP_CANCEL: begin
          u[0].level_read = 8'hff;
          u[0] = bank_access(u[0], gw_slot(w), 0);
        end
        default: ;
      endcase

      case (op)
        // ----------------------------------------------------------
        // retail order
        // ----------------------------------------------------------
        OP_RETAIL: begin
          int rem, examined, total;
          int visit[$];
          int fate[$];
          r.kind = T_RETAIL_DONE;
          rem = qty;
          examined = 0;
          total = 0;
          md_side = 1 - sd;
          old_mask = mask(sym, md_side);
          if (status == S_OK) begin
            // The walk reads up to DEPTH records, even once nothing is left
            // to fill. fate is 0 for a kept record, 1 for a partial fill and
            // 2 for a record filled out.
            for (int l = 7; l >= lv; l--) begin
              int li;
              li = list_of(sym, md_side, l);
              for (int i = 0; i < lists[li].size() && visit.size() < DEPTH; i++) visit.push_back(lists[li][i]);
            end
            foreach (visit[k]) fate.push_back(0);

            for (int l = 7; l >= lv && examined < DEPTH && rem > 0; l--) begin
              int li, i;
              li = list_of(sym, md_side, l);
              i = 0;
              while (i < lists[li].size() && examined < DEPTH && rem > 0) begin
                int s, f;
                tr_expect e;
                s = lists[li][i];
                examined++;
                if (rem >= minimum[s]) begin
                  f = (rem < quantity[s]) ? rem : quantity[s];
                  quantity[s] -= f;
                  rem -= f;
                  total += f;
                  e = expect_word(make_tr(T_FILL, S_OK, provider[s], sym, side[s], level[s],
                                          s, tag[s], f, quantity[s], rf, r.fills, r.seq),
                                  T_FILL, S_OK);
                  if (!tag_known[s]) e.care &= ~TAG_BITS;
                  e.fill_index = r.fills;
                  e.slot = s;
                  r.words.push_back(e);
                  r.fills++;
                  r.fill_quantity += f;
                  fate[examined - 1] = (quantity[s] == 0) ? 2 : 1;
                  if (quantity[s] == 0) begin
                    lists[li].delete(i);
                    used[s] = 0;
                    resting--;
                  end else begin
                    i++;
                  end
                end else begin
                  i++;
                end
              end
            end
            r.words.push_back(expect_word(make_tr(T_RETAIL_DONE, S_OK, prov, sym, sd, lv, 0, 0,
                                                  total, qty - total, rf, r.fills, r.seq),
                                          T_RETAIL_DONE, S_OK));

            // One record read a cycle from cycle 2. From cycle DEPTH + 4 each
            // record is written back in walk order if its quantity or next
            // slot changed, a kept record's next slot changing when the
            // record after it on its level was filled out.
            foreach (visit[k]) begin
              bit changed;
              u[2 + k] = bank_access(u[2 + k], visit[k], 0);
              changed = (fate[k] == 1) ||
                        (fate[k] == 0 && k + 1 < visit.size() && fate[k + 1] == 2 &&
                         level[visit[k + 1]] == level[visit[k]]);
              if (changed) u[DEPTH + 4 + k] = bank_access(u[DEPTH + 4 + k], visit[k], 1);
              if (fate[k] != 0) u[DEPTH + 4].level_write[level[visit[k]]] = 1;
            end
          end else begin
            r.words.push_back(expect_word(make_tr(T_RETAIL_DONE, status, prov, sym, sd, lv, 0, 0,
                                                  0, qty, rf, 0, r.seq),
                                          T_RETAIL_DONE, status));
          end
          new_mask = mask(sym, md_side);
        end

        // ----------------------------------------------------------
        // add
        // ----------------------------------------------------------
        OP_ADD: begin
          tr_expect e;
          int s;
          r.kind = T_ADD_ACK;
          md_side = sd;
          old_mask = mask(sym, sd);
          if (status == S_OK) begin
            int li, t;
            s = (last_slot + 1) % SLOTS;
            while (used[s]) s = (s + 1) % SLOTS;

            // old tail read in cycle 1, links and record written in cycles 2 and 3
            li = list_of(sym, sd, lv);
            if (lists[li].size() != 0) begin
              t = lists[li][$];
              u[1] = bank_access(u[1], t, 0);
              u[2] = bank_access(u[2], t, 1);
              if (t % 2 == s % 2) u[3] = bank_access(u[3], s, 1);
              else u[2] = bank_access(u[2], s, 1);
            end else begin
              u[1].stale_read = 1;
              u[2] = bank_access(u[2], s, 1);
            end
            u[3].level_write = 8'd1 << lv;

            last_slot = s;
            used[s] = 1;
            provider[s] = prov;
            symbol[s] = sym;
            side[s] = sd;
            level[s] = lv;
            quantity[s] = qty;
            minimum[s] = mn;
            tag[s] = tag[s] + 1;
            lists[list_of(sym, sd, lv)].push_back(s);
            resting++;
            r.alloc_slot = s;
            e = expect_word(make_tr(T_ADD_ACK, S_OK, prov, sym, sd, lv, s, tag[s], qty,
                                    level_size(sym, sd, lv), rf, 0, r.seq), T_ADD_ACK, S_OK);
            if (!tag_known[s]) e.care &= ~TAG_BITS;
            e.slot = s;
          end else begin
            e = expect_word(make_tr(T_ADD_ACK, status, prov, sym, sd, lv, 0, 0, qty, 0,
                                    rf, 0, r.seq), T_ADD_ACK, status);
          end
          r.words.push_back(e);
          new_mask = mask(sym, sd);
        end

        // ----------------------------------------------------------
        // cancel
        // ----------------------------------------------------------
        OP_CANCEL: begin
          int  s, tg, left, rest_level;
          bit  match;
          r.kind = T_CANCEL_ACK;
          s = gw_slot(w);
          tg = gw_tag(w);
          md_side = sd;
          old_mask = mask(sym, sd);
          if (status == S_OK) begin
            match = used[s] && provider[s] == prov && symbol[s] == sym && side[s] == sd;
            if (match && tag_known[s]) match = (tag[s] == tg);
            else if (match) match = (seen[124:122] === 3'(S_OK));
            if (!match) status = S_NOT_FOUND;
          end
          r.status = status;
          if (status == S_OK) begin
            int li;

            // predecessor read in cycle 2 and written in cycle 3
            li = list_of(symbol[s], side[s], level[s]);
            for (int i = 1; i < lists[li].size(); i++)
              if (lists[li][i] == s) begin
                u[2] = bank_access(u[2], lists[li][i - 1], 0);
                u[3] = bank_access(u[3], lists[li][i - 1], 1);
              end
            u[3].level_write = 8'd1 << level[s];

            left = quantity[s];
            rest_level = level[s];
            unlink(s);
            tag[s] = tg;
            tag_known[s] = 1;
            r.words.push_back(expect_word(make_tr(T_CANCEL_ACK, S_OK, prov, sym, sd, rest_level,
                                                  s, tg, left, level_size(sym, sd, rest_level),
                                                  rf, 0, r.seq),
                                          T_CANCEL_ACK, S_OK));
          end else begin
            r.words.push_back(expect_word(make_tr(T_CANCEL_ACK, status, prov, sym, sd, 0,
                                                  s, tg, 0, 0, rf, 0, r.seq),
                                          T_CANCEL_ACK, status));
          end
          new_mask = mask(sym, sd);
        end

        // ----------------------------------------------------------
        // unknown opcode
        // ----------------------------------------------------------
        default: begin
          r.kind = T_BAD_MESSAGE;
          md_side = sd;
          old_mask = 0;
          new_mask = 0;
          r.words.push_back(expect_word(make_tr(T_BAD_MESSAGE, S_BAD_OPCODE, prov, sym, sd, 0,
                                                0, 0, 0, 0, rf, 0, r.seq),
                                        T_BAD_MESSAGE, S_BAD_OPCODE));
        end
      endcase

      if (old_mask != new_mask) begin
        r.has_md = 1;
        r.md_word = {sym[6:0], md_side[0], new_mask};
      end
      r.resting_after = resting;
      for (int n = 0; n < ((op == OP_RETAIL) ? 2 * DEPTH + 4 : 4); n++) r.sram.push_back(u[n]);
      return r;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Counter bounds
  // ----------------------------------------------------------------
  // Each counted event is known to fall between its earliest and its
  // latest clk_core edge. A clear or a core reset acts somewhere in a
  // window of edges. A read is checked against the events that surely
  // and that possibly fell between the last clear and the read.
  class counter_event;
    int     counter;
    longint weight;
    longint first;
    longint last;
    bit     span;      // stall run: one count on each edge from first to last
    bit     dead;
  endclass

  class clear_window;
    longint start;
    longint stop;
    bit     sure;
    bit     reset;
    longint released;
    longint base[COUNTERS] = '{default: 0};
  endclass

  class counter_model;
    counter_event events[int];
    int           next_id;
    clear_window  windows[$];
    counter_event stall_run;

    function new();
      next_id = 0;
      stall_run = null;
    endfunction

    function int add_event(int counter, longint weight, longint first);
      counter_event e;
      e = new();
      e.counter = counter;
      e.weight = weight;
      e.first = first;
      e.last = NEVER;
      e.span = 0;
      e.dead = 0;
      events[next_id] = e;
      next_id++;
      return next_id - 1;
    endfunction

    function void close_event(int id, longint at);
      if (events.exists(id)) events[id].last = at;
    endfunction

    function void stall(longint at);
      if (stall_run != null) if (stall_run.last == at - 1) begin
        stall_run.last = at;
        return;
      end
      stall_run = new();
      stall_run.counter = C_STALL;
      stall_run.weight = 1;
      stall_run.first = at;
      stall_run.last = at;
      stall_run.span = 1;
      stall_run.dead = 0;
      events[next_id] = stall_run;
      next_id++;
    endfunction

    function void open_window(longint start, longint stop, bit sure, bit reset);
      clear_window c;
      c = new();
      c.start = start;
      c.stop = stop;
      c.sure = sure;
      c.reset = reset;
      c.released = NEVER;
      windows.push_back(c);
    endfunction

    // Events still open at a core reset belong to killed messages.
    function void core_reset(longint at);
      foreach (events[id]) if (events[id].last == NEVER) events[id].dead = 1;
      stall_run = null;
      open_window(at, NEVER, 1, 1);
    endfunction

    // Counters set from outside on one edge, a clear to the given values
    function void preload(longint at, bit [31:0] values[COUNTERS]);
      open_window(at, at, 1, 0);
      foreach (values[i]) windows[$].base[i] = values[i];
    endfunction

    function void core_release(longint at);
      if (windows.size() != 0 && windows[$].reset) begin
        windows[$].released = at;
        windows[$].stop = at + 4;
      end
    endfunction

    static function longint overlap(longint a, longint b, longint lo, longint hi);
      longint x, y;
      x = (a > lo) ? a : lo;
      y = (b < hi) ? b : hi;
      return (y >= x) ? y - x + 1 : 0;
    endfunction

    // Range of a counter read with its read address handshake at edge
    // addr_edge and its data handshake at edge data_edge, as a count that
    // the register holds modulo 2^32
    function void bounds(int counter, longint addr_edge, longint data_edge,
                        output longint low, output longint high);
      longint surely_after, possibly_after;
      longint surely_base, possibly_base;
      longint cut;
      surely_after = -1;
      possibly_after = -1;
      surely_base = 0;
      possibly_base = 0;
      low = 0;
      high = 0;

      // read inside a core reset
      foreach (windows[i]) begin
        if (windows[i].reset && windows[i].start <= addr_edge - 4 && windows[i].released > data_edge)
          return;
      end

      // last possible and last sure clear
      foreach (windows[i]) begin
        if (windows[i].start <= data_edge && windows[i].stop > surely_after) begin
          surely_after = windows[i].stop;
          surely_base = windows[i].base[counter];
        end
        if (windows[i].sure && windows[i].stop < addr_edge && windows[i].start > possibly_after) begin
          possibly_after = windows[i].start;
          possibly_base = windows[i].base[counter];
        end
      end

      cut = addr_edge - 4;
      foreach (events[id]) begin
        counter_event e;
        e = events[id];
        if (e.counter != counter || e.dead) continue;
        if (e.span) begin
          low  += overlap(e.first, e.last, surely_after + 1, cut);
          high += overlap(e.first, e.last, possibly_after, data_edge);
        end else begin
          if (e.first > surely_after && e.last <= cut) low += e.weight;
          if (e.last >= possibly_after && e.first <= data_edge) high += e.weight;
        end
      end
      low += surely_base;
      high += possibly_base;
    endfunction

    // Drop what no later read can see: events and windows wholly before
    // the last clear that surely acted before edge at.
    function void prune(longint at);
      longint start;
      int     keep;
      start = -1;
      keep = -1;
      foreach (windows[i])
        if (windows[i].sure && windows[i].stop < at) begin
          start = windows[i].start;
          keep = i;
        end
      if (keep < 0) return;
      foreach (events[id])
        if (events[id].dead || (events[id].last < start)) events.delete(id);
      while (keep > 0) begin
        windows.pop_front();
        keep--;
      end
    endfunction
  endclass

endpackage

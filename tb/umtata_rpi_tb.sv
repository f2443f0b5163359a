// ----------------------------------------------------------------
// umtata_rpi_tb.sv
// Self-checking testbench of umtata_rpi
// ----------------------------------------------------------------

`timescale 1ns/1ps

module umtata_rpi_tb;
  import book_model_pkg::*;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------
  localparam bit [11:0] A_ID     = 12'h000;
  localparam bit [11:0] A_CTRL   = 12'h004;
  localparam bit [11:0] A_CLEAR  = 12'h008;
  localparam bit [11:0] A_STATUS = 12'h00C;
  localparam bit [11:0] A_HALT0  = 12'h010;
  localparam bit [11:0] A_COUNT0 = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h5250_0000 + DEPTH * 256 + 1;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam int ENABLE      = 0;
  localparam int RETAIL_HALT = 1;
  localparam int ADD_HALT    = 2;

  localparam int RETAIL_GAP = 2 * DEPTH + 4;
  localparam int OTHER_GAP  = 4;
  localparam int DONE_AT    = DEPTH + 6;
  localparam int ACK_BY     = 8;
  localparam int MD_BY      = 2 * DEPTH + 8;
  localparam int TR_QUEUE   = 16;
  localparam int MD_QUEUE   = 4;
  localparam int LOOKBACK   = 40;

  // ----------------------------------------------------------------
  // Ports and design
  // ----------------------------------------------------------------
  logic         clk_core    = 0;
  logic         clk_axi     = 0;
  logic         rst_core_n  = 0;
  logic         rst_axi_n   = 0;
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

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------
  string  test_name   = "workload";
  int     seed        = 1;
  real    period_ns   = 1.111;
  longint cycle       = 0;
  longint cycle_limit = 200000;
  bit     finished    = 0;
  bit     trace       = 0;

  function automatic void fail(string why);
    $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_name, cycle);
    $fatal(1, "BENCH FAIL");
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // clk_axi changes in the same step as each clk_core rise, so both
  // domains sample on one edge as the divided clock does in silicon.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_axi  = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // ----------------------------------------------------------------
  // Random numbers from the run's seed
  // ----------------------------------------------------------------
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int range(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // ----------------------------------------------------------------
  // Reference model and scoreboard state
  // ----------------------------------------------------------------
  book_model    model    = new();
  counter_model counters = new();

  class gw_item;
    bit [95:0] data;
    int        gap;
    int        hold_tr_at  = -1;
    int        hold_tr_len = 0;
    int        hold_md_at  = -1;
    int        hold_md_len = 0;
    longint    offered     = -1;
    longint    accepted    = -1;
  endclass

  class md_expect;
    bit [15:0] word;
    longint    accepted;
    int        event_id;
  endclass

  class md_seen;
    logic [15:0] word;
    longint      edge_at;
  endclass

  class read_check;
    int        index;
    bit [31:0] value;
    longint    addr_edge;
    longint    data_edge;
  endclass

  class reg_change;
    int        index;
    longint    first;
    longint    axi_last;
    longint    core_last;
    bit [31:0] value;
  endclass

  typedef struct {
    int        slot;
    int        tag;
    int        provider;
    int        symbol;
    int        side;
    bit [31:0] reference;
  } order_t;

  gw_item    gw_q[$];
  gw_item    gw_cur       = null;
  int        gw_wait      = 0;
  gw_item    pending[$];
  tr_expect  tr_q[$];
  md_expect  md_q[$];
  md_seen    md_obs[$];
  read_check checks[$];

  // control register history
  reg_change reg_hist[$];
  bit [31:0] reg_now[5]  = '{default: 0};

  // gateway spacing
  longint    last_accept  = -1;
  int        last_opcode  = 0;
  int        accept_count = 0;

  // recent pass edges
  longint    tr_pass[$];
  longint    md_pass[$];

  // ready history
  bit        tr_low[8192] = '{default: 0};
  bit        md_low[8192] = '{default: 0};

  // resting orders per message
  longint    rest_edge[$];
  int        rest_low[$];
  int        rest_high[$];
  int        rest_after[$];

  // recent adds
  longint    add_edge[$];
  int        add_slot[$];

  // acknowledged orders
  order_t    live[int];
  order_t    gone[$];
  int        ack_slot[bit [31:0]];
  int        ack_tag[bit [31:0]];
  bit [31:0] next_ref     = 32'h1000;
  bit [95:0] sent_by_ref[bit [31:0]];

  // figures
  longint    lat_min        = NEVER;
  longint    lat_max        = -1;
  int        lat_count      = 0;
  bit        sustain_retail = 0;
  bit        sustain_add    = 0;
  longint    sustain_last   = -1;
  longint    sustain_sum    = 0;
  int        sustain_n      = 0;
  int        words_seen     = 0;
  int        md_seen_n      = 0;
  int        reads_checked  = 0;
  bit        list_capped[int];
  int        cap_returns    = 0;

  // ----------------------------------------------------------------
  // Reset state
  // ----------------------------------------------------------------
  bit     core_armed     = 0;
  bit     axi_armed      = 0;
  int     core_low_edges = 0;
  int     core_rel_edges = 0;
  int     axi_low_edges  = 0;
  int     axi_rel_edges  = 0;
  longint core_reset_at  = -1;
  int     core_resets    = 0;
  int     axi_resets     = 0;

  // ----------------------------------------------------------------
  // Driven values, applied on the falling clk_core edge
  // ----------------------------------------------------------------
  logic         n_gw_valid    = 0;
  logic [95:0]  n_gw_data     = '0;
  logic         n_tr_ready    = 0;
  logic         n_md_ready    = 0;
  logic         n_awvalid     = 0;
  logic [11:0]  n_awaddr      = '0;
  logic         n_wvalid      = 0;
  logic [31:0]  n_wdata       = '0;
  logic [3:0]   n_wstrb       = '0;
  logic         n_bready      = 0;
  logic         n_arvalid     = 0;
  logic [11:0]  n_araddr      = '0;
  logic         n_rready      = 0;

  // backpressure settings
  int        tr_low_pct   = 0;
  int        md_low_pct   = 0;
  int        burst_max    = 1;
  int        tr_burst     = 0;
  int        md_burst     = 0;
  longint    tr_hold_lo[$];
  longint    tr_hold_hi[$];
  longint    md_hold_lo[$];
  longint    md_hold_hi[$];

  // ----------------------------------------------------------------
  // Control register views
  // ----------------------------------------------------------------
  function automatic int reg_slot(bit [11:0] addr);
    if (addr == A_CTRL) return 0;
    if (addr >= A_HALT0 && addr <= A_HALT0 + 12 && addr[1:0] == 0) return 1 + (addr - A_HALT0) / 4;
    return -1;
  endfunction

  function automatic void reg_record(int r, longint first, longint axi_last, longint core_last,
                                     bit [31:0] value);
    reg_change c;
    c = new();
    c.index = r;
    c.first = first;
    c.axi_last = axi_last;
    c.core_last = core_last;
    c.value = value;
    reg_hist.push_back(c);
    reg_now[r] = value;

    // A record can go once a later record of its register has settled on both sides.
    if (reg_hist.size() > 64)
      for (int i = 0; i < reg_hist.size(); i++) begin
        bit later;
        later = 0;
        for (int j = i + 1; j < reg_hist.size(); j++)
          if (reg_hist[j].index == reg_hist[i].index && reg_hist[j].core_last < first - 64 &&
              reg_hist[j].axi_last < first - 64)
            later = 1;
        if (later) begin
          reg_hist.delete(i);
          break;
        end
      end
  endfunction

  // Values of bit b of register r that a message taken at edge t may see:
  // bit 0 of the result for 0, bit 1 for 1.
  function automatic bit [1:0] core_bit(int r, int b, longint t);
    bit        settled;
    bit [1:0]  can;
    settled = 0;
    foreach (reg_hist[i])
      if (reg_hist[i].index == r && reg_hist[i].core_last < t) settled = reg_hist[i].value[b];
    can = settled ? 2'b10 : 2'b01;
    foreach (reg_hist[i])
      if (reg_hist[i].index == r && reg_hist[i].first < t && t <= reg_hist[i].core_last)
        can |= reg_hist[i].value[b] ? 2'b10 : 2'b01;
    return can;
  endfunction

  function automatic bit axi_value_ok(int r, longint t, bit [31:0] value);
    bit [31:0] settled;
    settled = 0;
    foreach (reg_hist[i])
      if (reg_hist[i].index == r && reg_hist[i].axi_last < t) settled = reg_hist[i].value;
    if (value == settled) return 1;
    foreach (reg_hist[i])
      if (reg_hist[i].index == r && reg_hist[i].first < t && t <= reg_hist[i].axi_last &&
          reg_hist[i].value == value)
        return 1;
    return 0;
  endfunction

  // 0 not halted, 1 halted, 2 either
  function automatic int halt_state(bit [95:0] w, longint t);
    bit [1:0] a, b;
    int       op, sym;
    op = gw_opcode(w);
    sym = gw_symbol(w);
    if (op == OP_RETAIL) a = core_bit(0, RETAIL_HALT, t);
    else if (op == OP_ADD) a = core_bit(0, ADD_HALT, t);
    else return 0;
    b = core_bit(1 + sym / 32, sym % 32, t);
    if (a == 2'b10 || b == 2'b10) return 1;
    if (a == 2'b01 && b == 2'b01) return 0;
    return 2;
  endfunction

  // ----------------------------------------------------------------
  // SRAM enables
  // ----------------------------------------------------------------
  // The probe bench samples the pins of the ten SRAM wrappers in the
  // middle of every cycle. A cycle is judged once every message taken
  // by then has been through the model. This bench alone sees no pins.
  localparam int SRAM_KEEP = 8192;

  typedef struct packed {
    logic [7:0]  level_ce;
    logic [7:0]  level_we;
    logic [63:0] level_addr;
    logic [1:0]  bank_ce;
    logic [1:0]  bank_we;
    logic [15:0] bank_addr;
  } sram_pins;

  bit       sram_probed = 0;
  sram_pins sram_seen[SRAM_KEEP];
  sram_use  sram_want[SRAM_KEEP];
  longint   sram_from[SRAM_KEEP];
  longint   sram_next   = -1;
  longint   sram_judged = 0;

  function automatic void sram_sample(logic [7:0] level_ce, logic [7:0] level_we, logic [63:0] level_addr,
                                      logic [1:0] bank_ce, logic [1:0] bank_we, logic [15:0] bank_addr);
    sram_seen[cycle % SRAM_KEEP] = '{level_ce, level_we, level_addr, bank_ce, bank_we, bank_addr};
    sram_probed = 1;
  endfunction

  // A message cut by a core reset is judged in its cycle 0 alone, whose
  // reads do not depend on the status, and the engine is idle from the
  // first edge of the reset.
  function automatic void sram_plan(longint from, msg_result r, bit whole);
    foreach (r.sram[n]) begin
      int at;
      if (!whole && from + n > cycle) break;
      at = (from + n) % SRAM_KEEP;
      sram_want[at] = r.sram[n];
      if (!whole && n > 0) sram_want[at].care = 0;
      sram_from[at] = from;
    end
  endfunction

  function automatic void sram_check(longint t);
    sram_use  w;
    sram_pins p;
    bit       bad;
    w = sram_want[t % SRAM_KEEP];
    p = sram_seen[t % SRAM_KEEP];
    if (!w.care) return;
    bad = (p.level_ce !== (w.level_read | w.level_write)) || (p.level_we !== w.level_write);
    for (int l = 0; l < 8; l++)
      if (p.level_ce[l] !== 1'b0 && p.level_addr[8*l +: 8] !== w.level_word) bad = 1;
    if (w.stale_read) begin
      if (p.bank_we !== 2'b00 || (p.bank_ce !== 2'b00 && p.bank_ce !== 2'b01 && p.bank_ce !== 2'b10)) bad = 1;
    end else begin
      if (p.bank_ce !== (w.bank_read | w.bank_write) || p.bank_we !== w.bank_write) bad = 1;
      if (w.word_known[0] && p.bank_addr[7:0] !== w.bank0_word) bad = 1;
      if (w.word_known[1] && p.bank_addr[15:8] !== w.bank1_word) bad = 1;
    end
    if (bad) begin
      string when, seen, want, either;
      either = w.stale_read ? " or at most one read of either" : "";
      when = (sram_from[t % SRAM_KEEP] < 0) ? "idle" :
             $sformatf("cycle %0d of the message taken at %0d", t - sram_from[t % SRAM_KEEP], sram_from[t % SRAM_KEEP]);
      seen = $sformatf("level ce %b we %b words %h, banks ce %b we %b words %h", p.level_ce, p.level_we,
                       p.level_addr, p.bank_ce, p.bank_we, p.bank_addr);
      want = $sformatf("level read %b write %b word %h, banks read %b write %b%s words %h %h where %b",
                       w.level_read, w.level_write, w.level_word, w.bank_read, w.bank_write,
                       either, w.bank1_word, w.bank0_word, w.word_known);
      fail($sformatf("SRAM use in cycle %0d, %s: %s; want %s", t, when, seen, want));
    end
  endfunction

  function automatic void sram_judge();
    if (!sram_probed || !core_armed) return;
    if (sram_next < 0) sram_next = cycle;
    if (cycle - sram_next > SRAM_KEEP - 64) fail("SRAM pin samples overwritten before they were judged");
    while (sram_next < cycle) begin
      if (pending.size() != 0 && pending[0].accepted <= sram_next) break;
      sram_check(sram_next);
      sram_want[sram_next % SRAM_KEEP] = SRAM_IDLE;
      sram_from[sram_next % SRAM_KEEP] = -1;
      sram_next++;
      sram_judged++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Message processing
  // ----------------------------------------------------------------
  function automatic int count_from(ref longint edges[$], input longint t);
    int n;
    n = 0;
    foreach (edges[i]) if (edges[i] >= t) n++;
    return n;
  endfunction

  function automatic void add_rest(longint t, int count_was, int count_now);
    rest_edge.push_back(t);
    rest_low.push_back(count_was < count_now ? count_was : count_now);
    rest_high.push_back(count_was < count_now ? count_now : count_was);
    rest_after.push_back(count_now);
    while (rest_edge.size() > 2 && rest_edge[1] < cycle - 4000) begin
      void'(rest_edge.pop_front());
      void'(rest_low.pop_front());
      void'(rest_high.pop_front());
      void'(rest_after.pop_front());
    end
  endfunction

  function automatic void process_next(logic [127:0] seen);
    gw_item    m;
    msg_result r;
    int        need, held;
    int        count_was;
    m = pending.pop_front();
    count_was = model.resting;
    if (trace) $display("%0d process message of %0d, halt state %0d", cycle, m.accepted, halt_state(m.data, m.accepted));
    r = model.process(m.data, halt_state(m.data, m.accepted), seen);
    sram_plan(m.accepted, r, 1);

    // worst-case credits at acceptance
    need = (r.opcode == OP_RETAIL) ? DEPTH + 1 : 1;
    held = count_from(tr_pass, m.accepted);
    if (held + need > TR_QUEUE)
      fail($sformatf("message taken at %0d with %0d trade-reporting words still queued", m.accepted, held));
    held = count_from(md_pass, m.accepted) + md_q.size();
    if (held + 1 > MD_QUEUE)
      fail($sformatf("message taken at %0d with %0d indicator words still queued", m.accepted, held));

    foreach (r.words[i]) begin
      tr_expect e;
      e = r.words[i];
      e.accepted = m.accepted;
      case (e.kind)
        T_FILL: begin
          e.events.push_back(counters.add_event(C_FILL, 1, m.accepted));
          e.events.push_back(counters.add_event(C_FILL_QTY, e.word[89:74], m.accepted));
        end
        T_RETAIL_DONE: begin
          e.events.push_back(counters.add_event(C_RETAIL, 1, m.accepted));
          if (e.status != S_OK) e.events.push_back(counters.add_event(C_REJECT, 1, m.accepted));
        end
        T_ADD_ACK:
          e.events.push_back(counters.add_event(e.status == S_OK ? C_ADD : C_REJECT, 1, m.accepted));
        T_CANCEL_ACK:
          e.events.push_back(counters.add_event(e.status == S_OK ? C_CANCEL : C_REJECT, 1, m.accepted));
        default:
          e.events.push_back(counters.add_event(C_REJECT, 1, m.accepted));
      endcase
      tr_q.push_back(e);
    end
    if (r.has_md) begin
      md_expect x;
      x = new();
      x.word = r.md_word;
      x.accepted = m.accepted;
      x.event_id = counters.add_event(C_INDICATOR, 1, m.accepted);
      md_q.push_back(x);
    end
    add_rest(m.accepted, count_was, r.resting_after);
    if (r.alloc_slot >= 0) begin
      add_edge.push_back(m.accepted);
      add_slot.push_back(r.alloc_slot);
      if (add_edge.size() > 16) begin
        void'(add_edge.pop_front());
        void'(add_slot.pop_front());
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Timing table, judged only where the link had no backpressure
  // ----------------------------------------------------------------
  function automatic bit quiet(bit tr, longint a, longint b);
    if (b > cycle) b = cycle;
    if (b - a + LOOKBACK > 8000) return 0;
    for (longint t = a - LOOKBACK; t <= b; t++) begin
      if (t < 0) continue;
      if (core_reset_at >= 0 && t <= core_reset_at) continue;
      if (tr ? tr_low[t % 8192] : md_low[t % 8192]) return 0;
    end
    return 1;
  endfunction

  function automatic void check_word_time(tr_expect e);
    longint lat;
    lat = cycle - e.accepted;
    case (e.kind)
      T_FILL: begin
        if (lat < 6) fail($sformatf("FILL %0d after %0d cycles, before cycle 6", e.fill_index, lat));
        if (lat > DEPTH + 5 && quiet(1, e.accepted, e.accepted + DEPTH + 5))
          fail($sformatf("FILL %0d after %0d cycles, later than cycle %0d", e.fill_index, lat, DEPTH + 5));
      end
      T_RETAIL_DONE: begin
        if (lat < DONE_AT) fail($sformatf("RETAIL_DONE after %0d cycles, before %0d", lat, DONE_AT));
        if (quiet(1, e.accepted, e.accepted + DONE_AT)) begin
          if (lat != DONE_AT) fail($sformatf("RETAIL_DONE after %0d cycles without backpressure, not %0d", lat, DONE_AT));
          if (lat < lat_min) lat_min = lat;
          if (lat > lat_max) lat_max = lat;
          lat_count++;
        end
      end
      default: begin
        if (lat > ACK_BY && quiet(1, e.accepted, e.accepted + ACK_BY))
          fail($sformatf("type %0d word after %0d cycles, later than %0d", e.kind, lat, ACK_BY));
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Trade-reporting word passed
  // ----------------------------------------------------------------
  function automatic void tr_passed(logic [127:0] d);
    tr_expect e;
    if (tr_q.size() == 0) begin
      if (pending.size() == 0) fail($sformatf("trade-reporting word %h with no message in flight", d));
      process_next(d);
    end
    e = tr_q.pop_front();
    if (trace) $display("%0d tr %h", cycle, d);
    if (((d ^ e.word) & e.care) !== 128'b0)
      fail($sformatf("trade-reporting word %h, want %h:%s", d, e.word, tr_diff(d, e.word, e.care)));
    words_seen++;
    check_word_time(e);
    foreach (e.events[i]) counters.close_event(e.events[i], cycle);
    tr_pass.push_back(cycle);
    if (tr_pass.size() > 32) void'(tr_pass.pop_front());

    // unknown tags learnt
    if (e.slot >= 0 && e.care[93:90] != 4'hf && !$isunknown(d[93:90])) model.learn_tag(e.slot, d[93:90]);

    // level sizes that come back under the cap
    if ((e.kind == T_ADD_ACK || e.kind == T_CANCEL_ACK) && e.status == S_OK) begin
      int l;
      l = book_model::list_of(d[113:107], d[106], d[105:103]);
      if (list_capped.exists(l) && d[73:58] != 16'hffff) cap_returns++;
      if (d[73:58] == 16'hffff) list_capped[l] = 1;
      else list_capped.delete(l);
    end

    // order directory for cancels
    case (e.kind)
      T_ADD_ACK: begin
        if (d[124:122] == S_OK) begin
          order_t o;
          o.slot = d[102:94];
          o.tag = d[93:90];
          o.provider = d[121:114];
          o.symbol = d[113:107];
          o.side = d[106];
          o.reference = d[57:26];
          ack_slot[o.reference] = o.slot;
          ack_tag[o.reference] = o.tag;
          if (!$isunknown(d[93:90])) live[o.slot] = o;
        end
      end
      T_FILL:
        if (d[73:58] == 0 && live.exists(d[102:94])) begin
          gone.push_back(live[d[102:94]]);
          live.delete(d[102:94]);
        end
      T_CANCEL_ACK:
        if (d[124:122] == S_OK && live.exists(d[102:94])) begin
          gone.push_back(live[d[102:94]]);
          live.delete(d[102:94]);
        end
      default: ;
    endcase
    if (gone.size() > 64) void'(gone.pop_front());

    // sustained-stream figures
    if ((sustain_retail && e.kind == T_RETAIL_DONE) ||
        (sustain_add && (e.kind == T_ADD_ACK || e.kind == T_CANCEL_ACK))) begin
      if (sustain_last >= 0) begin
        sustain_sum += cycle - sustain_last;
        sustain_n++;
      end
      sustain_last = cycle;
    end
  endfunction

  // ----------------------------------------------------------------
  // Indicator words, matched in order once the model has them
  // ----------------------------------------------------------------
  function automatic void md_match();
    while (md_q.size() != 0 && md_obs.size() != 0) begin
      md_expect x;
      md_seen   o;
      longint   lat;
      x = md_q.pop_front();
      o = md_obs.pop_front();
      if (o.word !== x.word)
        fail($sformatf("indicator word %h (symbol %0d side %0d mask %b), want %h (symbol %0d side %0d mask %b)",
                       o.word, o.word[15:9], o.word[8], o.word[7:0], x.word, x.word[15:9], x.word[8], x.word[7:0]));
      lat = o.edge_at - x.accepted;
      if (lat > MD_BY && quiet(0, x.accepted, x.accepted + MD_BY))
        fail($sformatf("indicator word after %0d cycles, later than %0d", lat, MD_BY));
      counters.close_event(x.event_id, o.edge_at);
      md_pass.push_back(o.edge_at);
      if (md_pass.size() > 8) void'(md_pass.pop_front());
    end
  endfunction

  // ----------------------------------------------------------------
  // Deferred register reads
  // ----------------------------------------------------------------
  // A read of STATUS or of a counter is judged once the model has taken
  // every message accepted before its data handshake.
  function automatic void status_bounds(read_check c, output longint lo, output longint hi);
    longint from;
    int     count_now;
    from = c.addr_edge - 32;
    count_now = 0;
    foreach (rest_edge[k]) if (rest_edge[k] <= from) count_now = rest_after[k];
    lo = count_now;
    hi = count_now;
    foreach (rest_edge[k])
      if (rest_edge[k] > from && rest_edge[k] <= c.data_edge) begin
        if (rest_low[k] < lo) lo = rest_low[k];
        if (rest_high[k] > hi) hi = rest_high[k];
      end
  endfunction

  function automatic void check_reads();
    longint earliest;
    earliest = cycle;
    for (int i = 0; i < checks.size(); i++) begin
      read_check c;
      longint    lo, hi;
      c = checks[i];
      if (pending.size() != 0 && pending[0].accepted <= c.data_edge) begin
        if (c.addr_edge < earliest) earliest = c.addr_edge;
        continue;
      end
      if (c.index < 0) begin
        status_bounds(c, lo, hi);
        if (c.value < lo || c.value > hi)
          fail($sformatf("STATUS read %0d, resting orders were %0d to %0d", c.value, lo, hi));
      end else begin
        // The bounds are counts, and the counter holds them modulo 2^32.
        counters.bounds(c.index, c.addr_edge, c.data_edge, lo, hi);
        if (hi < lo || ((longint'(c.value) - lo) & 64'hffff_ffff) > hi - lo)
          fail($sformatf("counter at 0x%03h read %0d, expected %0d to %0d (read address at %0d, data at %0d)",
                         A_COUNT0 + 4 * c.index, c.value, lo & 64'hffff_ffff, hi & 64'hffff_ffff,
                         c.addr_edge, c.data_edge));
      end
      reads_checked++;
      checks.delete(i);
      i--;
    end
    if (cycle % 256 == 0) counters.prune(earliest - 8);
  endfunction

  // ----------------------------------------------------------------
  // Core-side edge
  // ----------------------------------------------------------------
  bit           p_tr_hold  = 0;
  logic [127:0] p_tr_data  = '0;
  bit           p_md_hold  = 0;
  logic [15:0]  p_md_data  = '0;
  int           stall_len  = 0;
  longint       last_word  = 0;
  longint       sustain_accept = -1;
  bit           paced          = 0;

  function automatic void accept();
    gw_item m;
    int     op;
    m = gw_cur;
    if (m == null) fail("gateway word taken while the bench offered none");
    m.accepted = cycle;
    op = gw_opcode(m.data);
    if (trace) $display("%0d gw %h", cycle, m.data);
    pending.push_back(m);
    // Without backpressure a word is taken as soon as it is offered and the
    // spacing after the last word allows.
    if (paced && last_accept >= 0) begin
      longint want;
      want = last_accept + (last_opcode == OP_RETAIL ? RETAIL_GAP : OTHER_GAP);
      if (m.offered > want) want = m.offered;
      if (cycle != want)
        fail($sformatf("word offered at %0d taken at %0d, not at %0d", m.offered, cycle, want));
    end
    if (sustain_retail || sustain_add) begin
      int want;
      want = sustain_retail ? RETAIL_GAP : OTHER_GAP;
      if (sustain_accept >= 0 && cycle - sustain_accept != want)
        fail($sformatf("sustained stream taken after %0d cycles, not every %0d", cycle - sustain_accept, want));
      sustain_accept = cycle;
    end
    last_accept = cycle;
    last_opcode = op;
    accept_count++;
    if (m.hold_tr_at >= 0) begin
      tr_hold_lo.push_back(cycle + m.hold_tr_at);
      tr_hold_hi.push_back(cycle + m.hold_tr_at + m.hold_tr_len - 1);
    end
    if (m.hold_md_at >= 0) begin
      md_hold_lo.push_back(cycle + m.hold_md_at);
      md_hold_hi.push_back(cycle + m.hold_md_at + m.hold_md_len - 1);
    end
  endfunction

  function automatic void core_edge();
    tr_low[cycle % 8192] = (tr_ready !== 1'b1);
    md_low[cycle % 8192] = (md_ready !== 1'b1);

    // reset and release
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      core_rel_edges = 0;
      if (core_low_edges >= 5) core_armed = 1;
      if (core_armed && (gw_ready !== 1'b0 || tr_valid !== 1'b0 || md_valid !== 1'b0))
        fail($sformatf("gw_ready %b tr_valid %b md_valid %b during core reset", gw_ready, tr_valid, md_valid));
      p_tr_hold = 0;
      p_md_hold = 0;
      stall_len = 0;
      return;
    end
    core_low_edges = 0;
    if (core_rel_edges < 1000000) core_rel_edges++;
    if (!core_armed) return;
    if (core_rel_edges <= 2) begin
      if (gw_ready !== 1'b0 || tr_valid !== 1'b0 || md_valid !== 1'b0)
        fail($sformatf("gw_ready %b tr_valid %b md_valid %b on edge %0d after core reset",
                       gw_ready, tr_valid, md_valid, core_rel_edges));
      if (gw_valid) counters.stall(cycle);
      return;
    end
    if ($isunknown({gw_ready, tr_valid, md_valid}))
      fail($sformatf("unknown handshake output gw_ready %b tr_valid %b md_valid %b", gw_ready, tr_valid, md_valid));

    // gateway readiness
    if (gw_ready) begin
      if (last_accept >= 0 && cycle - last_accept < (last_opcode == OP_RETAIL ? RETAIL_GAP : OTHER_GAP))
        fail($sformatf("gw_ready high %0d cycles after a message of opcode %0d", cycle - last_accept, last_opcode));
      if (core_bit(0, ENABLE, cycle) == 2'b01) fail("gw_ready high while CTRL.ENABLE is 0");
    end
    // A registered ready cannot know when the next word comes, so in a paced
    // section it must be high on every edge from the earliest the spacing allows.
    if (paced && !gw_ready && core_rel_edges > 8 && core_bit(0, ENABLE, cycle) == 2'b10) begin
      if (last_accept < 0)
        fail($sformatf("gw_ready low with ENABLE set and no message taken since reset, gw_valid %b", gw_valid));
      if (cycle - last_accept >= (last_opcode == OP_RETAIL ? RETAIL_GAP : OTHER_GAP))
        fail($sformatf("gw_ready low %0d cycles after a message of opcode %0d, gw_valid %b",
                       cycle - last_accept, last_opcode, gw_valid));
    end
    if (gw_valid && !gw_ready) begin
      counters.stall(cycle);
      stall_len++;
      if (stall_len > 6000) fail("gateway held off for 6000 cycles");
    end else begin
      stall_len = 0;
    end

    // trade reporting
    if (p_tr_hold && (tr_valid !== 1'b1 || tr_data !== p_tr_data))
      fail("trade-reporting word changed or withdrawn before it passed");
    if (tr_valid) begin
      if (tr_q.size() == 0 && pending.size() == 0) fail($sformatf("tr_valid with no word due (tr_data %h)", tr_data));
      if (tr_ready) begin
        tr_passed(tr_data);
        last_word = cycle;
      end
    end
    p_tr_hold = tr_valid && !tr_ready;
    p_tr_data = tr_data;
    if ((tr_q.size() != 0 || pending.size() != 0) && cycle - last_word > 6000)
      fail("no trade-reporting word for 6000 cycles while messages are in flight");

    // market data
    if (p_md_hold && (md_valid !== 1'b1 || md_data !== p_md_data))
      fail("indicator word changed or withdrawn before it passed");
    if (md_valid) begin
      if (md_q.size() + pending.size() <= md_obs.size())
        fail($sformatf("md_valid with no indicator word due (md_data %h)", md_data));
      if (md_ready) begin
        md_seen o;
        o = new();
        o.word = md_data;
        o.edge_at = cycle;
        md_obs.push_back(o);
        md_seen_n++;
      end
    end
    p_md_hold = md_valid && !md_ready;
    p_md_data = md_data;

    if (gw_valid && gw_ready) accept();
    md_match();
  endfunction

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------
  always @(negedge rst_core_n) if (core_armed) core_reset_begin();
  always @(posedge rst_core_n) if (core_armed) counters.core_release(cycle + 1);

  function automatic void core_reset_begin();
    longint ra;
    int     most;
    ra = cycle + 1;
    core_reset_at = cycle;
    for (longint t = ra; t < ra + RETAIL_GAP; t++) begin
      sram_want[t % SRAM_KEEP] = SRAM_IDLE;
      sram_from[t % SRAM_KEEP] = -1;
    end

    // An add cut short by the reset may or may not have written its tag.
    while (pending.size() != 0) begin
      gw_item    m;
      msg_result r;
      m = pending.pop_front();
      r = model.process(m.data, 0, 'x);
      sram_plan(m.accepted, r, 0);
      if (r.alloc_slot >= 0) model.forget_tag(r.alloc_slot);
    end
    foreach (add_edge[i]) if (add_edge[i] >= ra - 24) model.forget_tag(add_slot[i]);
    most = model.resting;
    foreach (rest_edge[k]) if (rest_high[k] > most && rest_edge[k] > ra - 40) most = rest_high[k];
    add_rest(ra, most, 0);

    checks.delete();
    tr_q.delete();
    md_q.delete();
    md_obs.delete();
    tr_pass.delete();
    md_pass.delete();
    live.delete();
    list_capped.delete();
    counters.core_reset(ra);
    model.core_reset();
    last_accept = -1;
    sustain_accept = -1;
    p_tr_hold = 0;
    p_md_hold = 0;
    core_resets++;
  endfunction

  // ----------------------------------------------------------------
  // AXI4-Lite master and monitor
  // ----------------------------------------------------------------
  class axi_op;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb       = 4'hf;
    int        addr_delay = 0;
    int        data_delay = 0;
    int        resp_delay = 0;
    bit [1:0]  want_resp;
    bit        done       = 0;
    bit        aborted    = 0;
    bit [31:0] rdata;
    bit [1:0]  resp;
    longint    addr_edge;
  endclass

  axi_op       wr_q[$];
  axi_op       rd_q[$];
  axi_op       wr_cur     = null;
  axi_op       rd_cur     = null;
  bit          aw_taken   = 0;
  bit          w_taken    = 0;
  bit          wr_applied = 0;
  bit          ar_taken   = 0;
  int          aw_wait    = 0;
  int          w_wait     = 0;
  int          b_wait     = 0;
  int          ar_wait    = 0;
  int          r_wait     = 0;
  reg_change   wr_change  = null;
  clear_window wr_clear   = null;
  bit          p_b_hold   = 0;
  logic [1:0]  p_bresp    = '0;
  bit          p_r_hold   = 0;
  logic [31:0] p_rdata    = '0;
  logic [1:0]  p_rresp    = '0;
  int          axi_ops    = 0;

  function automatic bit listed(bit [11:0] addr);
    return addr[1:0] == 0 && addr <= 12'h03C;
  endfunction

  function automatic bit [1:0] write_resp(bit [11:0] addr);
    if (!listed(addr)) return DECERR;
    if (addr == A_CTRL || addr == A_CLEAR || reg_slot(addr) > 0) return OKAY;
    return SLVERR;
  endfunction

  function automatic void write_taken();
    int        r;
    bit [31:0] m;
    wr_applied = 1;
    wr_cur.addr_edge = cycle;
    wr_cur.want_resp = write_resp(wr_cur.addr);
    if (trace) $display("%0d axi write %03h %h %h", cycle, wr_cur.addr, wr_cur.data, wr_cur.strb);
    if (wr_cur.want_resp != OKAY) return;
    r = reg_slot(wr_cur.addr);
    m = {{8{wr_cur.strb[3]}}, {8{wr_cur.strb[2]}}, {8{wr_cur.strb[1]}}, {8{wr_cur.strb[0]}}};
    if (r == 0) m &= 32'h7;
    if (r >= 0) begin
      reg_record(r, cycle, NEVER, NEVER, (reg_now[r] & ~m) | (wr_cur.data & m));
      wr_change = reg_hist[$];
    end else if (wr_cur.addr == A_CLEAR && wr_cur.strb[0] && wr_cur.data[0]) begin
      counters.open_window(cycle, NEVER, 1, 0);
      wr_clear = counters.windows[$];
    end
  endfunction

  function automatic void read_done();
    bit [11:0] a;
    int        r;
    a = rd_cur.addr;
    if ($isunknown({axi_rdata, axi_rresp})) fail($sformatf("unknown read data %h or response %b", axi_rdata, axi_rresp));
    if (!listed(a)) begin
      if (axi_rresp !== DECERR || axi_rdata !== 0)
        fail($sformatf("read of 0x%03h gave response %b data %h, want DECERR and 0", a, axi_rresp, axi_rdata));
    end else begin
      if (axi_rresp !== OKAY) fail($sformatf("read of 0x%03h gave response %b, want OKAY", a, axi_rresp));
      r = reg_slot(a);
      if (a == A_ID && axi_rdata !== ID_VALUE)
        fail($sformatf("ID read %h, want %h", axi_rdata, ID_VALUE));
      else if (a == A_CLEAR && axi_rdata !== 0)
        fail($sformatf("CLEAR read %h, want 0", axi_rdata));
      else if (r >= 0 && !axi_value_ok(r, rd_cur.addr_edge, axi_rdata))
        fail($sformatf("register 0x%03h read %h, want %h", a, axi_rdata, reg_now[r]));
      else if (a == A_STATUS || a >= A_COUNT0) begin
        read_check c;
        c = new();
        c.index = (a == A_STATUS) ? -1 : (a - A_COUNT0) / 4;
        c.value = axi_rdata;
        c.addr_edge = rd_cur.addr_edge;
        c.data_edge = cycle;
        checks.push_back(c);
        if (a == A_STATUS && axi_rdata[31:10] != 0) fail($sformatf("STATUS read %h, bits 31:10 set", axi_rdata));
      end
    end
    rd_cur.rdata = axi_rdata;
    rd_cur.resp = axi_rresp;
    rd_cur.done = 1;
    rd_cur = null;
    ar_taken = 0;
    axi_ops++;
  endfunction

  function automatic void axi_edge();
    if (rst_axi_n !== 1'b1) begin
      axi_low_edges++;
      axi_rel_edges = 0;
      if (axi_low_edges >= 5) axi_armed = 1;
      if (axi_armed && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI readies and valids %b during AXI reset",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
      return;
    end
    axi_low_edges = 0;
    if (axi_rel_edges < 1000000) axi_rel_edges++;
    if (!axi_armed) return;
    if (axi_rel_edges <= 2) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI readies and valids %b on edge %0d after AXI reset",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}, axi_rel_edges));
      return;
    end
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("unknown AXI ready or valid");

    // write channels
    if (aw_taken && axi_awready) fail("axi_awready high before the write response passed");
    if (w_taken && axi_wready) fail("axi_wready high before the write response passed");
    if (axi_bvalid && !(aw_taken && w_taken)) fail("axi_bvalid with no write taken");
    if (p_b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== p_bresp)) fail("write response changed before it passed");
    if (axi_awvalid && axi_awready) aw_taken = 1;
    if (axi_wvalid && axi_wready) w_taken = 1;
    if (wr_cur != null && aw_taken && w_taken && !wr_applied) write_taken();
    if (axi_bvalid && axi_bready) begin
      if ($isunknown(axi_bresp) || axi_bresp !== wr_cur.want_resp)
        fail($sformatf("write of %h to 0x%03h gave response %b, want %b", wr_cur.data, wr_cur.addr,
                       axi_bresp, wr_cur.want_resp));
      if (trace) $display("%0d axi bresp %b", cycle, axi_bresp);
      if (wr_change != null) begin
        wr_change.axi_last = cycle;
        wr_change.core_last = cycle + 6;
      end
      if (wr_clear != null) wr_clear.stop = cycle + 6;
      wr_cur.resp = axi_bresp;
      wr_cur.done = 1;
      wr_cur = null;
      wr_change = null;
      wr_clear = null;
      aw_taken = 0;
      w_taken = 0;
      wr_applied = 0;
      axi_ops++;
    end
    p_b_hold = axi_bvalid && !axi_bready;
    p_bresp = axi_bresp;

    // read channels
    if (ar_taken && axi_arready) fail("axi_arready high before the read data passed");
    if (axi_rvalid && !ar_taken) fail("axi_rvalid with no read taken");
    if (p_r_hold && (axi_rvalid !== 1'b1 || axi_rdata !== p_rdata || axi_rresp !== p_rresp))
      fail("read data changed before it passed");
    if (axi_rvalid && axi_rready) read_done();
    else if (axi_arvalid && axi_arready) begin
      ar_taken = 1;
      rd_cur.addr_edge = cycle;
    end
    p_r_hold = axi_rvalid && !axi_rready;
    p_rdata = axi_rdata;
    p_rresp = axi_rresp;
  endfunction

  // ----------------------------------------------------------------
  // AXI reset
  // ----------------------------------------------------------------
  always @(negedge rst_axi_n) if (axi_armed) axi_reset_begin();

  function automatic void axi_reset_begin();
    if (wr_cur != null) begin
      if (wr_clear != null) begin
        wr_clear.sure = 0;
        wr_clear.stop = cycle + 16;
      end
      if (wr_change != null) begin
        wr_change.axi_last = cycle;
        wr_change.core_last = cycle + 16;
      end
      wr_cur.aborted = 1;
      wr_cur.done = 1;
      wr_cur = null;
    end
    if (rd_cur != null) begin
      rd_cur.aborted = 1;
      rd_cur.done = 1;
      rd_cur = null;
    end
    wr_change = null;
    wr_clear = null;
    aw_taken = 0;
    w_taken = 0;
    wr_applied = 0;
    ar_taken = 0;
    p_b_hold = 0;
    p_r_hold = 0;
    for (int r = 0; r < 5; r++) reg_record(r, cycle, cycle, cycle + 16, 0);
    n_awvalid = 0;
    n_wvalid = 0;
    n_bready = 0;
    n_arvalid = 0;
    n_rready = 0;
    axi_resets++;
  endfunction

  // ----------------------------------------------------------------
  // Traffic generation
  // ----------------------------------------------------------------
  int gen_mode     = 0;
  int gen_base     = 0;
  int gen_symbols  = 6;
  int gen_retail   = 25;
  int gen_add      = 45;
  int gen_cancel   = 20;
  int gen_gap_pct  = 15;
  int gen_long_pct = 0;
  int gen_count    = 0;
  int axi_mode     = 0;

  function automatic bit [31:0] new_ref();
    next_ref++;
    return next_ref;
  endfunction

  function automatic bit [95:0] add_word(int prov, int sym, int sd, int lv, int qty, int mn);
    return make_gw(OP_ADD, prov, sym, sd, lv, qty, mn, new_ref());
  endfunction

  function automatic bit [95:0] retail_word(int member, int sym, int sd, int least, int qty);
    return make_gw(OP_RETAIL, member, sym, sd, least, qty, 0, new_ref());
  endfunction

  function automatic bit [95:0] cancel_word(order_t o);
    return make_cancel(o.provider, o.symbol, o.side, o.slot, o.tag, new_ref());
  endfunction

  function automatic bit pick_live(output order_t o);
    int n, k;
    n = live.size();
    if (n == 0) return 0;
    k = range(0, n - 1);
    foreach (live[s]) begin
      if (k == 0) begin
        o = live[s];
        return 1;
      end
      k--;
    end
    return 0;
  endfunction

  // Shuffled from the run's seed, so that every simulator sends the same order
  function automatic void shuffle_orders(ref order_t deck[$]);
    for (int i = deck.size() - 1; i > 0; i--) begin
      int     j;
      order_t t;
      j = range(0, i);
      t = deck[i];
      deck[i] = deck[j];
      deck[j] = t;
    end
  endfunction

  function automatic bit [95:0] random_add(int sym);
    int qty, mn, lv, r;
    r = range(0, 99);
    qty = (r < 5) ? range(1, 65535) : range(1, 200);
    r = range(0, 99);
    if (r < 65) mn = range(1, qty < 5 ? qty : 5);
    else if (r < 90) mn = range(1, qty);
    else mn = qty;
    lv = (range(0, 2) == 0) ? range(0, 7) : range(4, 7);
    return add_word(range(0, 7), sym, range(0, 1), lv, qty, mn);
  endfunction

  function automatic bit [95:0] random_retail(int sym);
    int qty, r, least;
    r = range(0, 99);
    qty = (r < 5) ? range(1, 65535) : (r < 15 ? range(1, 10) : range(1, 400));
    least = (range(0, 1) == 0) ? range(0, 7) : range(0, 2);
    return retail_word(range(0, 255), sym, range(0, 1), least, qty);
  endfunction

  function automatic bit [95:0] random_cancel();
    order_t o;
    int     r;
    r = range(0, 99);
    if (r < 70 && pick_live(o)) return cancel_word(o);
    if (r < 82 && gone.size() != 0) return cancel_word(gone[range(0, gone.size() - 1)]);
    if (r < 95 && pick_live(o)) begin
      case (range(0, 3))
        0: o.provider = (o.provider + 1) % 256;
        1: o.symbol = (o.symbol + 1) % 128;
        2: o.side = 1 - o.side;
        default: o.tag = (o.tag + range(1, 15)) % 16;
      endcase
      return cancel_word(o);
    end
    o.slot = range(0, SLOTS - 1);
    o.tag = range(0, 15);
    o.provider = range(0, 7);
    o.symbol = gen_base + range(0, gen_symbols - 1);
    o.side = range(0, 1);
    return cancel_word(o);
  endfunction

  function automatic bit [95:0] random_bad(int sym);
    bit [95:0] w;
    case (range(0, 11))
      0, 1: begin
        w = {rnd(), rnd(), rnd()};
        w[95:92] = (range(0, 1) == 0) ? 0 : range(4, 15);
      end
      2: begin
        w = retail_word(1, sym, 0, 0, range(1, 100));
        w[56:41] = range(1, 65535);
      end
      3: w = retail_word(2, sym, 1, 3, 0);
      4: begin
        w = random_retail(sym);
        w[8:0] = range(1, 511);
      end
      5: w = add_word(3, sym, 0, 4, 0, 1);
      6: w = add_word(3, sym, 1, 5, 10, 0);
      7: w = add_word(3, sym, 1, 6, 10, 11 + range(0, 100));
      8: begin
        w = random_add(sym);
        w[8:0] = 1 << range(0, 8);
      end
      9: begin
        w = random_cancel();
        w[75:73] = range(1, 7);
      end
      10: begin
        w = random_cancel();
        w[72:57] = range(1, 65535);
      end
      default: begin
        w = random_cancel();
        if (range(0, 1)) w[43:41] = range(1, 7);
        else w[8:0] = range(1, 511);
      end
    endcase
    return w;
  endfunction

  function automatic gw_item random_item();
    gw_item g;
    int     r, sym;
    g = new();
    r = range(0, 99);
    sym = gen_base + range(0, gen_symbols - 1);
    if (r < gen_retail) g.data = random_retail(sym);
    else if (r < gen_retail + gen_add) g.data = random_add(sym);
    else if (r < gen_retail + gen_add + gen_cancel) g.data = random_cancel();
    else g.data = random_bad(sym);
    if (range(0, 99) < gen_gap_pct)
      g.gap = (gen_long_pct > 0 && range(0, 99) < gen_long_pct) ? range(7, 24) : range(1, 6);
    else
      g.gap = 0;
    gen_count++;
    return g;
  endfunction

  // Random AXI traffic
  function automatic void axi_background();
    axi_op op;
    int    r;
    if (wr_q.size() != 0 || rd_q.size() != 0 || range(0, 99) >= 12) return;
    op = new();
    op.addr_delay = range(0, 3);
    op.data_delay = range(0, 3);
    op.resp_delay = range(-1, 3);
    r = range(0, 99);
    if (r < 55) begin
      op.write = 0;
      op.addr = 4 * range(0, 15);
      rd_q.push_back(op);
    end else if (r < 62) begin
      op.write = 0;
      op.addr = range(0, 4095);
      rd_q.push_back(op);
    end else if (r < 80) begin
      int sym;
      op.write = 1;
      sym = gen_base + range(0, gen_symbols - 1);
      op.addr = A_HALT0 + 4 * (sym / 32);
      op.data = (range(0, 2) == 0) ? (32'h1 << (sym % 32)) : 0;
      op.strb = (range(0, 3) == 0) ? 4'(range(0, 15)) : 4'hf;
      wr_q.push_back(op);
    end else if (r < 90) begin
      op.write = 1;
      op.addr = A_CTRL;
      op.data = 1 | ((range(0, 3) == 0) ? (range(1, 3) << 1) : 0);
      wr_q.push_back(op);
    end else if (r < 94) begin
      op.write = 1;
      op.addr = A_CLEAR;
      op.data = 1;
      wr_q.push_back(op);
    end else begin
      op.write = 1;
      op.addr = (range(0, 1) == 0) ? 4 * range(8, 15) : range(64, 4095);
      op.data = rnd();
      wr_q.push_back(op);
    end
  endfunction

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------
  function automatic bit in_hold(ref longint lo[$], ref longint hi[$], input longint t);
    while (hi.size() != 0 && hi[0] < cycle - 2 && lo.size() != 0) begin
      void'(lo.pop_front());
      void'(hi.pop_front());
    end
    foreach (lo[i]) if (t >= lo[i] && t <= hi[i]) return 1;
    return 0;
  endfunction

  function automatic void drive_core();
    // gateway
    if (gw_cur != null) if (gw_cur.accepted >= 0) gw_cur = null;
    if (gw_cur == null) begin
      if (gw_q.size() == 0 && gen_mode != 0) gw_q.push_back(random_item());
      if (gw_q.size() != 0) begin
        gw_cur = gw_q.pop_front();
        gw_wait = gw_cur.gap;
      end
    end
    if (gw_cur != null && gw_wait == 0) begin
      if (gw_cur.offered < 0) gw_cur.offered = cycle + 1;
      n_gw_valid = 1;
      n_gw_data = gw_cur.data;
    end else begin
      if (gw_cur != null) gw_wait--;
      n_gw_valid = 0;
      n_gw_data = {rnd(), rnd(), rnd()};
    end

    // output readiness for the next edge
    if (in_hold(tr_hold_lo, tr_hold_hi, cycle + 1)) n_tr_ready = 0;
    else if (tr_burst > 0) begin
      tr_burst--;
      n_tr_ready = 0;
    end else if (tr_low_pct > 0 && range(0, 99) < tr_low_pct) begin
      tr_burst = range(0, burst_max - 1);
      n_tr_ready = 0;
    end else n_tr_ready = 1;
    if (in_hold(md_hold_lo, md_hold_hi, cycle + 1)) n_md_ready = 0;
    else if (md_burst > 0) begin
      md_burst--;
      n_md_ready = 0;
    end else if (md_low_pct > 0 && range(0, 99) < md_low_pct) begin
      md_burst = range(0, burst_max - 1);
      n_md_ready = 0;
    end else n_md_ready = 1;
  endfunction

  function automatic void drive_axi();
    if (rst_axi_n !== 1'b1) begin
      n_awvalid = 0;
      n_wvalid = 0;
      n_bready = 0;
      n_arvalid = 0;
      n_rready = 0;
      return;
    end
    if (axi_mode != 0) axi_background();

    // write
    if (wr_cur == null && wr_q.size() != 0) begin
      wr_cur = wr_q.pop_front();
      aw_wait = wr_cur.addr_delay;
      w_wait = wr_cur.data_delay;
      b_wait = wr_cur.resp_delay;
    end
    if (wr_cur != null) begin
      if (aw_taken) n_awvalid = 0;
      else if (aw_wait > 0) begin
        aw_wait--;
        n_awvalid = 0;
      end else n_awvalid = 1;
      if (w_taken) n_wvalid = 0;
      else if (w_wait > 0) begin
        w_wait--;
        n_wvalid = 0;
      end else n_wvalid = 1;
      n_awaddr = n_awvalid ? wr_cur.addr : 12'(rnd());
      n_wdata = n_wvalid ? wr_cur.data : rnd();
      n_wstrb = n_wvalid ? wr_cur.strb : 4'(rnd());
      if (aw_taken && w_taken) begin
        if (b_wait > 0) begin
          b_wait--;
          n_bready = 0;
        end else n_bready = 1;
      end else n_bready = (wr_cur.resp_delay < 0);
    end else begin
      n_awvalid = 0;
      n_wvalid = 0;
      n_bready = range(0, 1);
      n_awaddr = 12'(rnd());
      n_wdata = rnd();
      n_wstrb = 4'(rnd());
    end

    // read
    if (rd_cur == null && rd_q.size() != 0) begin
      rd_cur = rd_q.pop_front();
      ar_wait = rd_cur.addr_delay;
      r_wait = rd_cur.resp_delay;
    end
    if (rd_cur != null) begin
      if (ar_taken) n_arvalid = 0;
      else if (ar_wait > 0) begin
        ar_wait--;
        n_arvalid = 0;
      end else n_arvalid = 1;
      n_araddr = n_arvalid ? rd_cur.addr : 12'(rnd());
      if (ar_taken) begin
        if (r_wait > 0) begin
          r_wait--;
          n_rready = 0;
        end else n_rready = 1;
      end else n_rready = (rd_cur.resp_delay < 0);
    end else begin
      n_arvalid = 0;
      n_rready = range(0, 1);
      n_araddr = 12'(rnd());
    end
  endfunction

  // ----------------------------------------------------------------
  // Edges
  // ----------------------------------------------------------------
  always @(posedge clk_core) begin
    cycle++;
    core_edge();
    if (clk_axi) axi_edge();
    check_reads();
    sram_judge();
    drive_core();
    if (clk_axi) drive_axi();
    if (cycle > cycle_limit && !finished) fail("watchdog: run did not end");
  end

  always @(negedge clk_core) begin
    gw_valid    <= n_gw_valid;
    gw_data     <= n_gw_data;
    tr_ready    <= n_tr_ready;
    md_ready    <= n_md_ready;
    axi_awvalid <= n_awvalid;
    axi_awaddr  <= n_awaddr;
    axi_wvalid  <= n_wvalid;
    axi_wdata   <= n_wdata;
    axi_wstrb   <= n_wstrb;
    axi_bready  <= n_bready;
    axi_arvalid <= n_arvalid;
    axi_araddr  <= n_araddr;
    axi_rready  <= n_rready;
  end

  // ----------------------------------------------------------------
  // Test helpers
  // ----------------------------------------------------------------
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk_core);
  endtask

  function automatic gw_item send(bit [95:0] w, int gap = 0);
    gw_item g;
    g = new();
    g.data = w;
    g.gap = gap;
    sent_by_ref[gw_ref(w)] = w;
    gw_q.push_back(g);
    return g;
  endfunction

  function automatic bit [31:0] send_add(int prov, int sym, int sd, int lv, int qty, int mn, int gap = 0);
    gw_item g;
    g = send(add_word(prov, sym, sd, lv, qty, mn), gap);
    return gw_ref(g.data);
  endfunction

  function automatic bit [31:0] send_retail(int member, int sym, int sd, int least, int qty, int gap = 0);
    gw_item g;
    g = send(retail_word(member, sym, sd, least, qty), gap);
    return gw_ref(g.data);
  endfunction

  // Cancel of an acknowledged add
  function automatic bit [31:0] send_cancel_of(bit [31:0] add_ref, int gap = 0, int provider_delta = 0,
                                               int tag_delta = 0, int symbol_delta = 0, int side_flip = 0);
    gw_item g;
    order_t o;
    if (!ack_slot.exists(add_ref)) fail($sformatf("no acknowledgment seen for add %h", add_ref));
    o.slot = ack_slot[add_ref];
    o.tag = (ack_tag[add_ref] + tag_delta) % 16;
    o.provider = (by_ref_provider(add_ref) + provider_delta) % 256;
    o.symbol = (by_ref_symbol(add_ref) + symbol_delta) % 128;
    o.side = by_ref_side(add_ref) ^ side_flip;
    g = send(cancel_word(o), gap);
    return gw_ref(g.data);
  endfunction

  function automatic int by_ref_provider(bit [31:0] r); return gw_provider(sent_by_ref[r]); endfunction
  function automatic int by_ref_symbol(bit [31:0] r);   return gw_symbol(sent_by_ref[r]);   endfunction
  function automatic int by_ref_side(bit [31:0] r);     return gw_side(sent_by_ref[r]);     endfunction

  function automatic bit idle_now();
    return gw_q.size() == 0 && gw_cur == null && pending.size() == 0 && tr_q.size() == 0 &&
           md_q.size() == 0 && md_obs.size() == 0 && wr_q.size() == 0 && rd_q.size() == 0 &&
           wr_cur == null && rd_cur == null && checks.size() == 0 &&
           (last_accept < 0 || cycle - last_accept > MD_BY + 4);
  endfunction

  task automatic wait_idle(int limit = 30000);
    int n;
    n = 0;
    while (!idle_now()) begin
      @(negedge clk_core);
      n++;
      if (n > limit)
        fail($sformatf("no quiet after %0d cycles: %0d to offer, %0d unanswered, %0d words and %0d indicators due",
                       limit, gw_q.size() + (gw_cur != null), pending.size(), tr_q.size(), md_q.size()));
    end
  endtask

  task automatic wait_sent();
    while (gw_q.size() != 0 || gw_cur != null) @(negedge clk_core);
  endtask

  task automatic axi_wait(axi_op op);
    int n;
    n = 0;
    while (!op.done) begin
      @(negedge clk_core);
      n++;
      if (n > 4000) fail($sformatf("AXI access to 0x%03h not answered", op.addr));
    end
  endtask

  function automatic axi_op axi_op_new(bit write, bit [11:0] addr, bit [31:0] data = 0, bit [3:0] strb = 4'hf,
                                       int addr_delay = 0, int data_delay = 0, int resp_delay = 0);
    axi_op op;
    op = new();
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.addr_delay = addr_delay;
    op.data_delay = data_delay;
    op.resp_delay = resp_delay;
    if (write) wr_q.push_back(op);
    else rd_q.push_back(op);
    return op;
  endfunction

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf,
                           int addr_delay = 0, int data_delay = 0, int resp_delay = 0);
    axi_op op;
    op = axi_op_new(1, addr, data, strb, addr_delay, data_delay, resp_delay);
    axi_wait(op);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, input int addr_delay = 0,
                          int resp_delay = 0);
    axi_op op;
    op = axi_op_new(0, addr, 0, 4'hf, addr_delay, 0, resp_delay);
    axi_wait(op);
    data = op.rdata;
  endtask

  task automatic read_counters();
    bit [31:0] v;
    for (int i = 0; i < COUNTERS; i++) axi_read(A_COUNT0 + 4 * i, v);
    axi_read(A_STATUS, v);
  endtask

  // CTRL write and core-side settling
  task automatic set_ctrl(bit [31:0] value);
    axi_write(A_CTRL, value);
    tick(8);
  endtask

  task automatic core_reset(int cycles, real phase = 0.3);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_core_n = 0;
    #(cycles * period_ns);
    rst_core_n = 1;
  endtask

  task automatic axi_reset(int axi_cycles, real phase = 0.3);
    @(posedge clk_core);
    #(phase * period_ns);
    rst_axi_n = 0;
    #(axi_cycles * 2 * period_ns);
    rst_axi_n = 1;
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_axi_n = 0;
    tick(10);
    rst_axi_n = 1;
    rst_core_n = 1;
    tick(4);
    set_ctrl(1);
  endtask

  // ----------------------------------------------------------------
  // State preloads
  // ----------------------------------------------------------------
  // The probe bench deposits the sequence number and the eight counters
  // in the middle of an idle cycle and answers with that cycle. Alone,
  // this bench gets no answer and the run fails.
  int        preload_asked = 0;
  int        preload_done  = 0;
  longint    preload_at    = -1;
  bit [21:0] preload_seq   = '0;
  bit [31:0] preload_count[COUNTERS];

  task automatic preload(bit [21:0] seq_value, bit [31:0] values[COUNTERS]);
    int n;
    wait_idle();
    tick(4);
    preload_seq = seq_value;
    preload_count = values;
    preload_asked++;
    n = 0;
    while (preload_done != preload_asked) begin
      tick();
      n++;
      if (n > 4) fail("no state preload answered; the wraps run needs the probe bench");
    end
    model.seq = seq_value;
    counters.preload(preload_at, values);
  endtask

  // ----------------------------------------------------------------
  // Workload: sustained streams and a mixed phase
  // ----------------------------------------------------------------
  function automatic void sustain_start(bit retail);
    sustain_retail = retail;
    sustain_add = !retail;
    sustain_last = -1;
    sustain_sum = 0;
    sustain_n = 0;
    sustain_accept = -1;
  endfunction

  function automatic void sustain_stop(string figure, int want);
    real mean;
    sustain_retail = 0;
    sustain_add = 0;
    if (sustain_n == 0) fail($sformatf("no interval measured for %s", figure));
    mean = real'(sustain_sum) / sustain_n;
    if (sustain_sum % sustain_n == 0) $display("FIGURE %s %0d", figure, sustain_sum / sustain_n);
    else $display("FIGURE %s %.2f", figure, mean);
    if (mean != want) fail($sformatf("%s is %.2f, not %0d", figure, mean, want));
  endfunction

  // Quantities that keep a list of six orders near the level-size cap
  function automatic int stream_quantity();
    int r;
    r = range(0, 99);
    if (r < 45) return range(1, 3000);
    if (r < 80) return range(3000, 20000);
    return range(20000, 65535);
  endfunction

  // Adds on eight lists, each paired with the cancel of the add lag pairs
  // earlier, after the orders already resting have been cancelled.
  task automatic cancel_stream(int pairs, int lag);
    order_t    old[$];
    bit [31:0] fifo[$];
    int        done;
    foreach (live[s]) old.push_back(live[s]);
    foreach (old[i]) void'(send(cancel_word(old[i])));
    wait_idle();

    done = 0;
    while (done < pairs) begin
      if (gw_q.size() < 2) begin
        int qty;
        qty = stream_quantity();
        fifo.push_back(send_add(range(0, 7), 64 + range(0, 1), range(0, 1), range(6, 7), qty,
                                range(1, qty < 4 ? qty : 4)));
        if (fifo.size() > lag) begin
          bit [31:0] r;
          r = fifo.pop_front();
          if (!ack_slot.exists(r)) fail($sformatf("add %h of the stream not acknowledged", r));
          void'(send_cancel_of(r));
          done++;
        end
      end
      tick();
    end
    wait_idle();
    foreach (fifo[i]) void'(send_cancel_of(fifo[i]));
    wait_idle();
  endtask

  task automatic test_workload();
    order_t book[$];
    power_up();
    paced = 1;

    // books on 64 symbols
    for (int i = 0; i < 480; i++) begin
      int qty;
      qty = range(10, 60);
      void'(send_add(i % 8, i % 64, (i / 64) % 2, range(0, 7), qty, range(1, qty < 8 ? qty : 8)));
    end
    wait_idle();

    // sustained retail stream
    sustain_start(1);
    for (int i = 0; i < 100; i++)
      void'(send_retail(range(0, 255), range(0, 63), range(0, 1), range(0, 3), range(30, 160)));
    wait_idle();
    sustain_stop("retail_interval_cycles", RETAIL_GAP);

    // sustained adds and cancels
    foreach (live[s]) if (book.size() < 150) book.push_back(live[s]);
    sustain_start(0);
    foreach (book[i]) begin
      int qty;
      qty = range(10, 60);
      void'(send_add(range(0, 7), range(0, 63), range(0, 1), range(0, 7), qty, range(1, 4)));
      void'(send(cancel_word(book[i])));
    end
    wait_idle();
    sustain_stop("add_interval_cycles", OTHER_GAP);
    read_counters();

    // over 4,096 cancels, so that CANCEL_COUNT bit 12 is read set
    cancel_stream(4000, 48);
    read_counters();

    // mixed traffic, offered at random times
    gen_base = 0;
    gen_symbols = 64;
    gen_gap_pct = 50;
    gen_long_pct = 25;
    gen_count = 0;
    gen_mode = 1;
    while (gen_count < 400) tick();
    gen_mode = 0;
    wait_idle();
    paced = 0;
  endtask

  // ----------------------------------------------------------------
  // Random traffic with backpressure and AXI traffic
  // ----------------------------------------------------------------
  task automatic test_random();
    power_up();
    gen_base = (seed * 37) % 120;
    gen_symbols = 3 + seed % 4;
    gen_gap_pct = 20;

    // every third seed: pool nearly full
    if (seed % 3 == 0) begin
      for (int i = 0; i < 500; i++)
        void'(send_add(range(0, 7), gen_base + i % gen_symbols, i % 2, i % 8, 4000, range(1, 50)));
      wait_idle();
      gen_retail = 15;
      gen_add = 50;
      gen_cancel = 25;
    end
    axi_mode = 1;
    tr_low_pct = 15;
    md_low_pct = 25;
    burst_max = 4;
    gen_count = 0;
    gen_mode = 1;
    while (gen_count < 1400) tick();

    // long stalls that fill the queues
    tr_low_pct = 50;
    md_low_pct = 60;
    burst_max = 24;
    while (gen_count < 2300) tick();

    // no backpressure, retail heavy
    tr_low_pct = 0;
    md_low_pct = 0;
    if (seed % 3 != 0) begin
      gen_retail = 45;
      gen_add = 35;
      gen_cancel = 15;
    end
    while (gen_count < 3000) tick();
    gen_mode = 0;
    axi_mode = 0;
    wait_idle();
    set_ctrl(1);
    for (int i = 0; i < 4; i++) axi_write(A_HALT0 + 4 * i, 0);
  endtask

  // ----------------------------------------------------------------
  // Limits: pool, depth, minimum sizes, levels, statuses
  // ----------------------------------------------------------------
  // A retail sweep that fills on level top and reads its last resting order
  // on level last, then an add and a cancel on each of the two lists.
  //   mode 0  head partly filled
  //   mode 1  head filled, next order partly filled
  //   mode 2  head filled, next order skipped
  //   mode 3  head filled, the rest skipped down to level last
  //   mode 4  head filled, next order skipped, partial fill on level last
  task automatic sweep_then_update(int sd, int mode, int top, int last, bit cancel_first);
    bit [31:0] head, next, low_head;
    bit [31:0] keep[2];
    int        lv[2];
    int        lists;
    int        symbol = 16;
    head = send_add(1, symbol, sd, top, 10, 1);
    next = send_add(2, symbol, sd, top, 40, (mode == 1) ? 1 : 30);
    if (mode >= 3) begin
      low_head = send_add(3, symbol, sd, last, (mode == 3) ? 60 : 10, (mode == 3) ? 50 : 1);
      void'(send_add(4, symbol, sd, last, 50, (mode == 3) ? 40 : 1));
    end
    wait_idle();

    void'(send_retail(11, symbol, 1 - sd, last, (mode == 0) ? 4 : 14));
    lv[0] = top;
    keep[0] = (mode == 0) ? head : next;
    lv[1] = last;
    keep[1] = low_head;
    lists = (mode >= 3) ? 2 : 1;
    for (int i = 0; i < lists; i++) begin
      if (cancel_first) void'(send_cancel_of(keep[i]));
      void'(send_add(5, symbol, sd, lv[i], 5 + lv[i], 1));
      if (!cancel_first) void'(send_cancel_of(keep[i]));
    end
    wait_idle();

    // empty both lists for the next case
    begin
      order_t left[$];
      foreach (live[s]) if (live[s].symbol == symbol) left.push_back(live[s]);
      foreach (left[i]) void'(send(cancel_word(left[i])));
    end
    wait_idle();
  endtask

  task automatic sweeps_on_every_level();
    for (int sd = 0; sd < 2; sd++)
      for (int mode = 0; mode < 5; mode++)
        for (int top = 0; top < 8; top++)
          for (int last = (mode < 3) ? top : 0; last <= top; last++) begin
            if (mode >= 3 && last == top) continue;
            sweep_then_update(sd, mode, top, last, (sd + mode + top + last) % 2);
          end
  endtask

  task automatic test_limits();
    bit [31:0] refs[$];
    bit [31:0] v;
    power_up();

    // pool full and freed slots
    for (int i = 0; i < SLOTS; i++)
      refs.push_back(send_add(i % 4, 10 + i % 16, (i / 16) % 2, (i / 32) % 8, 5 + i % 7, 1));
    wait_idle();
    axi_read(A_STATUS, v);
    void'(send_add(9, 40, 0, 3, 10, 1));
    void'(send_add(9, 41, 1, 7, 10, 10));
    wait_idle();
    void'(send_cancel_of(refs[100]));
    void'(send_add(9, 40, 0, 3, 10, 1));
    void'(send_add(9, 40, 0, 3, 10, 1));
    void'(send_retail(77, 10, 1, 7, 100));
    void'(send_add(9, 42, 1, 2, 10, 1));
    void'(send_add(9, 42, 1, 2, 10, 1));
    void'(send_add(9, 42, 1, 2, 10, 1));
    wait_idle();
    set_ctrl(1 | 4);
    void'(send_add(9, 40, 0, 3, 10, 1));
    wait_idle();
    set_ctrl(1);
    read_counters();
    core_reset(6);
    wait_idle();

    // depth cut-off
    for (int i = 0; i < 10; i++) void'(send_add(1, 1, 1, 7, 10, 1));
    void'(send_retail(5, 1, 0, 7, 1000));
    void'(send_retail(5, 1, 0, 7, 1000));
    for (int lv = 7; lv >= 5; lv--) for (int i = 0; i < 3; i++) void'(send_add(2, 1, 1, lv, 4, 1));
    void'(send_retail(6, 1, 0, 0, 1000));
    void'(send_retail(6, 1, 0, 0, 1000));
    void'(send_retail(6, 1, 0, 0, 1000));
    wait_idle();

    // minimum-size skips
    for (int i = 0; i < 3; i++) void'(send_add(3, 2, 0, 6, 100, 50));
    for (int i = 0; i < 7; i++) void'(send_add(3, 2, 0, 6, 5, 1));
    void'(send_retail(7, 2, 1, 0, 40));
    void'(send_retail(7, 2, 1, 0, 60));
    void'(send_retail(7, 2, 1, 0, 45));
    void'(send_retail(7, 2, 1, 0, 50));
    void'(send_retail(7, 2, 1, 0, 1000));
    wait_idle();

    // partial fills
    void'(send_add(4, 3, 1, 4, 100, 10));
    void'(send_retail(8, 3, 0, 0, 30));
    void'(send_retail(8, 3, 0, 0, 65));
    void'(send_retail(8, 3, 0, 0, 9));
    void'(send_retail(8, 3, 0, 0, 10));
    void'(send_add(4, 3, 1, 4, 100, 40));
    void'(send_retail(8, 3, 0, 4, 70));
    void'(send_retail(8, 3, 0, 4, 35));
    void'(send_retail(8, 3, 0, 4, 45));
    void'(send_retail(8, 3, 0, 5, 45));
    wait_idle();

    // level sizes over the cap and back, by cancels and by fills
    begin
      bit [31:0] r[7];
      r[0] = send_add(1, 12, 0, 3, 30000, 1);
      r[1] = send_add(2, 12, 0, 3, 30000, 20000);
      r[2] = send_add(3, 12, 0, 3, 5535, 1);
      r[3] = send_add(4, 12, 0, 3, 1, 1);
      r[4] = send_add(5, 12, 0, 3, 65535, 1);
      r[6] = send_add(6, 12, 0, 2, 700, 1);
      void'(send_add(6, 12, 1, 3, 900, 1));
      wait_idle();
      void'(send_cancel_of(r[4]));
      void'(send_cancel_of(r[3]));
      void'(send_cancel_of(r[2]));
      void'(send_add(5, 12, 0, 3, 6000, 1));
      void'(send_retail(9, 12, 1, 3, 1000));
      r[5] = send_add(7, 12, 0, 3, 7, 1);
      void'(send_retail(9, 12, 1, 3, 39000));
      void'(send_add(7, 12, 0, 3, 11, 1));
      void'(send_retail(9, 12, 1, 0, 30500));
      void'(send_add(7, 12, 0, 2, 13, 1));
      wait_idle();
      void'(send_cancel_of(r[1]));
      void'(send_cancel_of(r[5]));
      void'(send_cancel_of(r[6]));
      void'(send_retail(9, 12, 1, 0, 65535));
      void'(send_add(7, 12, 0, 3, 17, 1));
      void'(send_retail(9, 12, 0, 3, 900));
      void'(send_add(7, 12, 1, 3, 19, 1));
      wait_idle();
    end

    // every level and least level
    for (int sd = 0; sd < 2; sd++)
      for (int least = 7; least >= 0; least--) begin
        for (int lv = 0; lv < 8; lv++) void'(send_add(5, 4, sd, lv, 1 + lv, 1));
        void'(send_retail(9, 4, 1 - sd, least, 1000));
        void'(send_retail(9, 4, 1 - sd, least, 1000));
        void'(send_retail(9, 4, 1 - sd, 0, 1000));
      end
    for (int lv = 0; lv < 8; lv++) void'(send_add(5, 4, 1, lv, 10, 1));
    for (int least = 7; least >= 0; least--) void'(send_retail(9, 4, 0, least, 3));
    wait_idle();

    // level sizes after sweeps that end on every level
    sweeps_on_every_level();

    // unknown opcodes
    for (int op = 0; op < 16; op++) begin
      bit [95:0] w;
      if (op >= 1 && op <= 3) continue;
      w = make_gw(op, 200 + op, 100 + op, op % 2, op % 8, op * 100, op, new_ref());
      w[8:0] = op;
      void'(send(w));
    end

    // every bad field
    begin
      bit [95:0] w;
      w = retail_word(1, 6, 0, 0, 10); w[56:41] = 1;      void'(send(w));
      w = retail_word(1, 6, 0, 0, 10); w[56] = 1;         void'(send(w));
      w = retail_word(1, 6, 0, 0, 0);                      void'(send(w));
      w = retail_word(1, 6, 0, 0, 10); w[0] = 1;          void'(send(w));
      w = retail_word(1, 6, 0, 0, 10); w[8] = 1;          void'(send(w));
      w = add_word(2, 6, 1, 3, 0, 0);                      void'(send(w));
      w = add_word(2, 6, 1, 3, 10, 0);                     void'(send(w));
      w = add_word(2, 6, 1, 3, 10, 11);                    void'(send(w));
      w = add_word(2, 6, 1, 3, 10, 65535);                 void'(send(w));
      w = add_word(2, 6, 1, 3, 10, 10); w[4] = 1;         void'(send(w));
      w = add_word(2, 6, 1, 3, 65535, 65535);              void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[73] = 1;  void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[57] = 1;  void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[72] = 1;  void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[41] = 1;  void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[43] = 1;  void'(send(w));
      w = make_cancel(2, 6, 1, 0, 0, new_ref()); w[2] = 1;   void'(send(w));
    end
    wait_idle();

    // halts
    begin
      bit [31:0] r1, r2;
      r1 = send_add(6, 5, 0, 2, 50, 1);
      r2 = send_add(6, 70, 1, 2, 50, 1);
      wait_idle();
      set_ctrl(1 | 2);
      void'(send_retail(1, 5, 1, 0, 10));
      void'(send_add(6, 5, 0, 3, 50, 1));
      void'(send(retail_word(1, 5, 1, 0, 0)));
      wait_idle();
      set_ctrl(1 | 4);
      void'(send_retail(1, 5, 1, 0, 10));
      void'(send_add(6, 5, 0, 3, 50, 1));
      void'(send(add_word(6, 5, 0, 3, 50, 0)));
      wait_idle();
      set_ctrl(1);
      axi_write(A_HALT0, 32'h1 << 5);
      axi_write(A_HALT0 + 8, 32'h1 << (70 - 64));
      axi_write(A_HALT0 + 4, 32'h1 << (40 - 32));
      axi_write(A_HALT0 + 12, 32'h8000_0000);
      tick(8);
      void'(send_retail(1, 5, 1, 0, 10));
      void'(send_add(6, 5, 0, 3, 50, 1));
      void'(send_retail(1, 70, 0, 0, 10));
      void'(send_add(6, 40, 0, 3, 50, 1));
      void'(send_retail(1, 127, 0, 0, 10));
      void'(send_add(6, 127, 1, 0, 50, 1));
      void'(send_add(6, 4, 1, 0, 50, 1));
      void'(send_cancel_of(r1));
      void'(send_cancel_of(r2));
      wait_idle();
      for (int i = 0; i < 4; i++) axi_write(A_HALT0 + 4 * i, 0);
      tick(8);
    end

    // NOT_FOUND cases
    begin
      bit [31:0] r1;
      r1 = send_add(7, 8, 1, 1, 30, 1);
      wait_idle();
      void'(send_cancel_of(r1, 0, 1));
      void'(send_cancel_of(r1, 0, 0, 1));
      void'(send_cancel_of(r1, 0, 0, 0, 1));
      void'(send_cancel_of(r1, 0, 0, 0, 0, 1));
      void'(send_cancel_of(r1));
      void'(send_cancel_of(r1));
      void'(send(make_cancel(7, 8, 1, 300, 0, new_ref())));
      wait_idle();
    end
    read_counters();

    // whole pool on one list, cancelled down in random order
    // The aggregate reaches 512 x 65,535, so every bit of it is carried.
    core_reset(4);
    wait_idle();
    for (int i = 0; i < SLOTS; i++) void'(send_add(i % 8, 13, 1, 7, (i % 5 == 2) ? range(1, 65535) : 65535, 1));
    void'(send_add(8, 13, 1, 7, 10, 1));
    wait_idle();
    void'(send_retail(10, 13, 0, 7, 65535));
    void'(send_retail(10, 13, 0, 7, 40000));
    begin
      order_t deck[$];
      wait_idle();
      foreach (live[s]) deck.push_back(live[s]);
      shuffle_orders(deck);
      foreach (deck[i]) void'(send(cancel_word(deck[i])));
    end
    void'(send_add(8, 13, 1, 7, 10, 1));
    void'(send_add(8, 13, 1, 7, 20, 1));
    wait_idle();

    // a core reset empties a list's aggregate
    core_reset(4);
    wait_idle();
    void'(send_add(8, 13, 1, 7, 30, 1));
    wait_idle();
    read_counters();
  endtask

  // ----------------------------------------------------------------
  // Corner cases
  // ----------------------------------------------------------------
  // Message kinds of the pair section
  //    0  retail order with fills
  //    1  retail order with quantity 0
  //    2  add on the swept list
  //    3  add that a later cancel takes back
  //    4  add with minimum size 0
  //    5  cancel of a kind 3 add, or of a free slot
  //    6  cancel from another provider
  //    7  unknown opcode
  //    8  retail order on an empty side
  //    9  retail order on a halted symbol
  //   10  add on a halted symbol
  localparam int PAIR_KINDS = 11;
  bit [31:0] pair_adds[$];

  function automatic bit [95:0] pair_word(int kind);
    order_t o;
    case (kind)
      0: return retail_word(20, 110, 1, 0, 3);
      1: return retail_word(21, 110, 1, 0, 0);
      2: return add_word(1, 110, 0, range(0, 7), 2, 1);
      3: begin
        bit [95:0] w;
        w = add_word(2, 111, 0, range(0, 7), 5, 1);
        pair_adds.push_back(gw_ref(w));
        return w;
      end
      4: return add_word(1, 110, 0, 3, 10, 0);
      5: if (pair_adds.size() != 0 && ack_slot.exists(pair_adds[0])) begin
        bit [31:0] r;
        r = pair_adds.pop_front();
        o.slot = ack_slot[r];
        o.tag = ack_tag[r];
        o.provider = 2;
        o.symbol = 111;
        o.side = 0;
        return cancel_word(o);
      end else return make_cancel(2, 111, 0, 511, 0, new_ref());
      6: begin
        o.slot = (pair_adds.size() != 0 && ack_slot.exists(pair_adds[0])) ? ack_slot[pair_adds[0]] : 0;
        o.tag = (pair_adds.size() != 0 && ack_slot.exists(pair_adds[0])) ? ack_tag[pair_adds[0]] : 0;
        o.provider = 3;
        o.symbol = 111;
        o.side = 0;
        return cancel_word(o);
      end
      7: return make_gw(0, 4, 110, 1, 0, 0, 0, new_ref());
      8: return retail_word(22, 110, 0, 0, 5);
      9: return retail_word(23, 112, 1, 0, 5);
      default: return add_word(1, 112, 0, 4, 5, 1);
    endcase
  endfunction

  // Each offer delay runs the kinds as a cyclic de Bruijn sequence of
  // order 2, so that every ordered pair follows once at that delay.
  task automatic kind_pairs();
    int order[$];
    for (int i = 0; i < PAIR_KINDS; i++) begin
      order.push_back(i);
      for (int j = i + 1; j < PAIR_KINDS; j++) begin
        order.push_back(i);
        order.push_back(j);
      end
    end
    order.push_back(0);

    axi_write(A_HALT0 + 12, 32'h1 << (112 - 96));
    tick(8);
    paced = 1;
    for (int gap = 0; gap <= 25; gap++) begin
      foreach (order[i]) begin
        while (gw_q.size() != 0) tick();
        void'(send(pair_word(order[i]), gap));
      end
      wait_idle();
    end
    paced = 0;
    axi_write(A_HALT0 + 12, 0);
    tick(8);
  endtask

  task automatic test_corners();
    bit [31:0] a, b, c, d;
    power_up();

    // empty lists after power-up and reset
    for (int sym = 0; sym < 128; sym += 2) void'(send_retail(1, sym, sym % 4 == 0, 0, 50));
    for (int i = 0; i < 32; i++) void'(send_add(3, i, i % 2, i % 8, 20, 1));
    wait_idle();
    core_reset(4);
    for (int i = 0; i < 32; i++) void'(send_retail(1, i, 1 - i % 2, 0, 50));
    wait_idle();

    // list emptied by a fill, slot reused elsewhere
    core_reset(5);
    wait_idle();
    for (int i = 0; i < SLOTS; i++) begin
      if (i == 17) a = send_add(1, 3, 1, 5, 10, 1);
      else if (i >= 100 && i < 104) void'(send_add(2, 9, 0, 2, 4, 1));
      else void'(send_add(2, 20 + i % 8, i % 2, (i / 16) % 8, 3, 1));
    end
    wait_idle();
    void'(send_retail(11, 3, 0, 5, 10));
    b = send_add(4, 9, 0, 2, 6, 1);
    wait_idle();
    void'(send(make_cancel(2, 20 + 300 % 8, 300 % 2, 300, live[300].tag, new_ref())));
    c = send_add(5, 3, 1, 5, 7, 1);
    void'(send_retail(12, 3, 0, 0, 100));
    void'(send_retail(12, 9, 1, 2, 100));
    void'(send_retail(12, 3, 0, 0, 100));
    wait_idle();

    // cancels crossing full fills
    core_reset(4);
    wait_idle();
    a = send_add(1, 30, 0, 3, 20, 1);
    wait_idle();
    void'(send_retail(13, 30, 1, 3, 20));
    void'(send_cancel_of(a));
    a = send_add(1, 30, 0, 3, 20, 1);
    wait_idle();
    void'(send_retail(13, 30, 1, 3, 25));
    void'(send_cancel_of(a));
    b = send_add(1, 30, 0, 3, 20, 1);
    wait_idle();
    void'(send_cancel_of(b));
    void'(send_retail(13, 30, 1, 3, 25));
    c = send_add(1, 30, 0, 3, 20, 5);
    wait_idle();
    void'(send_retail(13, 30, 1, 3, 8));
    void'(send_cancel_of(c));
    void'(send_cancel_of(c));
    wait_idle();

    // cancels after reuse of the slot
    core_reset(4);
    wait_idle();
    for (int i = 0; i < SLOTS; i++) begin
      if (i == 200) a = send_add(1, 31, 0, 4, 10, 1);
      else void'(send_add(2, 40 + i % 8, i % 2, (i / 16) % 8, 3, 1));
    end
    wait_idle();
    void'(send_retail(14, 31, 1, 4, 10));
    b = send_add(3, 31, 0, 4, 12, 1);
    wait_idle();
    void'(send_cancel_of(a));
    void'(send(make_cancel(1, 31, 0, ack_slot[b], ack_tag[b], new_ref())));
    void'(send_cancel_of(b, 0, 0, 0, 0, 1));
    void'(send_cancel_of(b, 0, 0, 0, 1));
    void'(send_cancel_of(b, 0, 0, 15));
    void'(send_cancel_of(b));
    void'(send_cancel_of(b));
    wait_idle();

    // stale tag back after sixteen reuses
    for (int k = 0; k < 16; k++) begin
      d = send_add(1, 31, 0, 4, 9, 1);
      wait_idle();
      void'(send_cancel_of(a));
      if (ack_tag[d] == ack_tag[a]) break;
      void'(send_cancel_of(d));
      wait_idle();
    end
    wait_idle();

    // cancels naming free slots
    core_reset(4);
    wait_idle();
    for (int s = 0; s < 16; s++) void'(send(make_cancel(2, 40 + s % 8, s % 2, s * 31, s, new_ref())));
    wait_idle();

    // old tail and new slot in one bank and in two
    // The list ends up 0 1 2 255 256 257 259 511 5, so that slot bits 0 and 8 are each
    // equal and unequal between old tail and new slot.
    for (int i = 0; i < 3; i++) void'(send_add(1, 50, 0, 7, 1, 1));
    for (int i = 3; i < 255; i++) void'(send_add(2, 60 + i % 4, i % 2, i % 8, 2, 1));
    for (int i = 0; i < 3; i++) void'(send_add(1, 50, 0, 7, 1, 1));
    void'(send_add(2, 60, 0, 0, 2, 1));
    void'(send_add(1, 50, 0, 7, 1, 1));
    for (int i = 260; i < 511; i++) void'(send_add(2, 60 + i % 4, i % 2, i % 8, 2, 1));
    void'(send_add(1, 50, 0, 7, 1, 1));
    wait_idle();
    if (!live.exists(5)) fail("slot 5 not acknowledged");
    void'(send(cancel_word(live[5])));
    void'(send_add(1, 50, 0, 7, 1, 1));
    void'(send_add(1, 50, 0, 7, 1, 1));
    wait_idle();
    for (int i = 0; i < 3; i++) void'(send_retail(15, 50, 1, 7, 1000));
    wait_idle();

    // add followed at once by a cancel or a retail order naming it
    // The slot and tag come from the model, since the acknowledgment has not left yet.
    core_reset(4);
    wait_idle();
    for (int k = 0; k < 24; k++) begin
      int slot, tag;
      for (int i = 0; i < k % 4; i++) void'(send_add(2, 80, 1, i, 3, 1));
      void'(send_add(1, 81, 0, 2, 5, 1));
      for (int i = 0; i < (k / 4) % 3; i++) void'(send_add(2, 80, 1, 7, 3, 1));
      wait_idle();
      slot = model.next_free();
      tag = (model.tag[slot] + 1) % 16;
      void'(send_add(1, 81, 0, 2, 7, 1));
      if (model.tag_known[slot]) void'(send(make_cancel(1, 81, 0, slot, tag, new_ref())));
      void'(send_add(1, 81, 0, 2, 7, 1));
      void'(send_retail(5, 81, 1, 2, 1000));
      wait_idle();
    end

    // cancels from deep inside long lists, then sweeps over what is left
    core_reset(4);
    wait_idle();
    for (int i = 0; i < SLOTS; i++) void'(send_add(3, 84 + i % 4, 0, 5, 2, 1));
    wait_idle();
    begin
      order_t deck[$];
      foreach (live[s]) deck.push_back(live[s]);
      shuffle_orders(deck);
      for (int i = 0; i < 3 * SLOTS / 4; i++) void'(send(cancel_word(deck[i])));
    end
    wait_idle();
    for (int i = 0; i < 20; i++) void'(send_retail(4, 84 + i % 4, 1, 5, 1000));
    wait_idle();

    // back-to-back mixed traffic
    core_reset(4);
    wait_idle();
    gen_base = 90;
    gen_symbols = 3;
    gen_gap_pct = 0;
    gen_retail = 40;
    gen_add = 42;
    gen_cancel = 13;
    gen_count = 0;
    paced = 1;
    gen_mode = 1;
    while (gen_count < 500) tick();
    gen_mode = 0;
    wait_idle();
    paced = 0;
    read_counters();

    // every ordered pair of message kinds at every offer delay
    core_reset(4);
    wait_idle();
    kind_pairs();
    read_counters();

    // counter clears at every clk_core phase
    for (int k = 0; k < 20; k++) begin
      for (int i = 0; i < 24; i++) void'(send_add(i % 4, 90 + i % 3, i % 2, i % 8, 10, 1));
      for (int i = 0; i < 5; i++) void'(send_retail(3, 90 + i % 3, i % 2, 0, 35, (i == 0) ? k % 2 : 0));
      while (gw_q.size() > 3) tick();
      tick(k);
      axi_write(A_CLEAR, 1);
      wait_idle();
      read_counters();
    end
  endtask

  // ----------------------------------------------------------------
  // Backpressure at every offset of every message kind
  // ----------------------------------------------------------------
  task automatic test_stalls();
    bit [31:0] a;
    power_up();
    for (int kind = 0; kind < 5; kind++)
      for (int off = 0; off < ((kind < 2) ? 24 : 12); off++)
        for (int which = 0; which < 3; which++) begin
          gw_item g;
          int     len, sym;
          sym = 100 + kind;
          len = ((off + which) % 3 == 0) ? 40 : 1 + (off + kind) % 6;
          if (kind == 0) for (int i = 0; i < 8; i++) void'(send_add(1, sym, 1, 7 - i % 2, 2, 1));
          if (kind == 3) begin
            a = send_add(1, sym, 0, off % 8, 9, 1);
            wait_idle();
          end
          case (kind)
            0: g = send(retail_word(2, sym, 0, 0, 100));
            1: g = send(retail_word(2, sym, 0, 0, 0));
            2: g = send(add_word(3, sym, off % 2, 5, 7, 1));
            3: begin
              order_t o;
              o.slot = ack_slot[a];
              o.tag = ack_tag[a];
              o.provider = 1;
              o.symbol = sym;
              o.side = 0;
              g = send(cancel_word(o));
            end
            default: g = send(make_gw(0, 4, sym, 1, 0, 0, 0, new_ref()));
          endcase
          if (which != 1) begin
            g.hold_tr_at = off;
            g.hold_tr_len = len;
          end
          if (which != 0) begin
            g.hold_md_at = off;
            g.hold_md_len = len;
          end
          void'(send_add(4, sym, 1, 3, 5, 1));
          void'(send_retail(5, sym, 0, 2, 3));
          void'(send_add(4, sym, 0, 4, 5, 1));
          void'(send(make_gw(9, 4, sym, 1, 0, 0, 0, new_ref())));
          void'(send_add(4, sym, 0, 6, 5, 1));
          wait_idle();
          void'(send_retail(6, sym, 0, 0, 65535));
          void'(send_retail(6, sym, 1, 0, 65535));
          void'(send_retail(6, sym, 0, 0, 65535));
          void'(send_retail(6, sym, 1, 0, 65535));
        end
    wait_idle();
    read_counters();
  endtask

  // ----------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ----------------------------------------------------------------
  task automatic test_resets();
    axi_op op;
    bit [31:0] v;
    power_up();
    gen_base = 20;
    gen_symbols = 5;
    gen_gap_pct = 10;
    tr_low_pct = 5;
    md_low_pct = 5;
    burst_max = 3;
    gen_mode = 1;

    // core reset alone
    // The gateway word held through each reset is the first access after it.
    for (int k = 0; k < 16; k++) begin
      tick(range(150, 400));
      core_reset(range(4, 12), 0.1 * range(1, 9));
    end

    // counters during a long core reset
    tick(300);
    fork
      core_reset(80);
      begin
        tick(20);
        for (int i = 0; i < COUNTERS; i++) axi_read(A_COUNT0 + 4 * i, v);
      end
    join
    tick(200);

    // AXI reset alone
    axi_mode = 1;
    for (int k = 0; k < 10; k++) begin
      tick(range(150, 300));
      fork
        axi_reset(range(4, 8), 0.1 * range(1, 9));
        begin
          tick(2);
          op = axi_op_new(1, A_CTRL, 1);
        end
      join
      axi_wait(op);
    end
    axi_mode = 0;
    tick(200);

    // AXI reset with no prompt write
    axi_reset(5);
    tick(60);
    axi_read(A_CTRL, v);
    set_ctrl(1);
    tick(200);
    gen_mode = 0;
    wait_idle();
    read_counters();
  endtask

  // ----------------------------------------------------------------
  // Resets at their minimum lengths
  // ----------------------------------------------------------------
  task automatic test_minreset();
    axi_op w, r;
    bit [31:0] v;
    power_up();
    gen_base = 70;
    gen_symbols = 4;
    gen_gap_pct = 10;
    gen_mode = 1;

    // core reset of four clk_core cycles at several phases
    for (int k = 0; k < 6; k++) begin
      tick(range(120, 250));
      core_reset(4, 0.15 * (k + 1));
    end

    // AXI reset of four clk_axi cycles
    for (int k = 0; k < 3; k++) begin
      tick(range(100, 200));
      fork
        axi_reset(4, 0.2 + 0.3 * k);
        begin
          tick(1);
          w = axi_op_new(1, A_CTRL, 1);
        end
      join
      axi_wait(w);
    end

    // both together, either order
    for (int k = 0; k < 4; k++) begin
      tick(range(100, 200));
      fork
        begin
          if (k % 2) tick(1);
          core_reset(4, 0.4);
        end
        begin
          if (!(k % 2)) tick(1);
          axi_reset(4, 0.6);
        end
        begin
          tick(2);
          w = axi_op_new(1, A_CTRL, 1);
        end
      join
      axi_wait(w);
    end

    // AXI reset at each cycle of a write and of a read
    for (int k = 0; k < 10; k++) begin
      tick(range(40, 80));
      @(posedge clk_axi);
      w = axi_op_new(1, A_HALT0 + 12, 32'h0101_0101 << (k % 8), 4'hf, k % 3, (k + 1) % 4, k % 3);
      r = axi_op_new(0, A_CTRL, 0, 4'hf, k % 2, 0, (k + 1) % 3);
      tick(2 * k);
      fork
        axi_reset(4, 0.5);
        begin
          tick(3);
          w = axi_op_new(1, A_CTRL, 1);
        end
      join
      axi_wait(w);
      axi_read(A_HALT0 + 12, v);
      axi_write(A_HALT0 + 12, 0);
    end

    // core reset at each cycle of an AXI transfer
    for (int k = 0; k < 8; k++) begin
      tick(range(40, 80));
      @(posedge clk_axi);
      w = axi_op_new(1, A_HALT0 + 8, 32'h0, 4'hf, k % 2, k % 3, k % 4);
      r = axi_op_new(0, A_COUNT0 + 4 * (k % COUNTERS), 0, 4'hf, k % 3, 0, k % 2);
      tick(k);
      core_reset(4, 0.5);
      axi_wait(w);
      axi_wait(r);
    end
    gen_mode = 0;
    wait_idle();
    read_counters();
  endtask

  // ----------------------------------------------------------------
  // AXI4-Lite register map
  // ----------------------------------------------------------------
  task automatic test_registers();
    bit [31:0] v;
    axi_op     w, r;
    bit [11:0] bad[$] = '{12'h040, 12'h044, 12'h07C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
                          12'h003, 12'h005, 12'h00E, 12'h03F, 12'h023};
    power_up();

    // every listed register
    for (int a = 0; a < 16; a++) axi_read(4 * a, v);

    // CTRL with strobes and unused bits
    axi_write(A_CTRL, 32'hffff_ffff, 4'h0);
    axi_read(A_CTRL, v);
    axi_write(A_CTRL, 32'hffff_fff9, 4'he);
    axi_read(A_CTRL, v);
    axi_write(A_CTRL, 32'hffff_fff9, 4'h1);
    axi_read(A_CTRL, v);
    axi_write(A_CTRL, 32'h0000_0001, 4'hf);
    tick(8);

    // HALT0 to HALT3 under every strobe pattern
    for (int h = 0; h < 4; h++)
      for (int s = 0; s < 16; s++) begin
        axi_write(A_HALT0 + 4 * h, 32'ha5c3_5a3c ^ (s * 32'h1111_1111) ^ (h << 7), s[3:0]);
        axi_read(A_HALT0 + 4 * h, v);
      end
    for (int h = 0; h < 4; h++) axi_write(A_HALT0 + 4 * h, 0);
    tick(8);

    // writes to read-only registers
    for (int a = 0; a < 16; a++) begin
      if (4 * a == A_CTRL || (4 * a >= A_HALT0 && 4 * a < A_COUNT0)) continue;
      axi_write(4 * a, 32'hffff_ffff);
      axi_read(4 * a, v);
    end
    set_ctrl(1);

    // unlisted and unaligned addresses
    foreach (bad[i]) begin
      axi_write(bad[i], 32'hffff_ffff);
      axi_read(bad[i], v);
    end

    // error responses, then an AXI reset, then OKAY
    // Each first access after the reset has a response and data unlike the
    // last one before it, so a value held across the reset shows.
    for (int k = 0; k < 12; k++) begin
      axi_op held;
      held = null;
      case (k % 4)
        0: axi_read(bad[k % bad.size()], v);
        1: begin
          axi_write(A_ID, 32'hffff_ffff);
          axi_read(bad[k % bad.size()], v);
        end
        2: begin
          axi_read(bad[k % bad.size()], v);
          held = axi_op_new(0, bad[(k + 1) % bad.size()], 0, 4'hf, 0, 0, 60);
        end
        default: begin
          axi_write(bad[k % bad.size()], 32'hffff_ffff);
          axi_read(A_ID, v);
          held = axi_op_new(1, bad[(k + 1) % bad.size()], 32'hffff_ffff, 4'hf, 0, 0, 60);
        end
      endcase
      if (held != null) tick(12);
      axi_reset(4 + k % 3, 0.2 + 0.25 * (k % 3));
      axi_read((k % 4 == 3) ? A_CTRL : A_ID, v);
      axi_write(A_CTRL, 1);
      tick(8);
    end

    // channel orders and response delays
    for (int k = 0; k < 12; k++) begin
      axi_write(A_HALT0 + 4 * (k % 4), 32'h1 << k, 4'hf, k % 4, (k / 4) % 4, k % 5 - 1);
      axi_read(A_HALT0 + 4 * (k % 4), v, k % 3, k % 4 - 1);
    end
    for (int h = 0; h < 4; h++) axi_write(A_HALT0 + 4 * h, 0);

    // read and write in one cycle
    for (int k = 0; k < 6; k++) begin
      bit [11:0] a;
      a = (k < 2) ? A_CTRL : A_HALT0 + 4 * (k - 2);
      @(posedge clk_axi);
      w = axi_op_new(1, a, (k < 2) ? 1 | (k << 1) : 32'h8000_0001 << k, 4'hf, 0, 0, k % 2);
      r = axi_op_new(0, a, 0, 4'hf, 0, 0, 0);
      axi_wait(w);
      axi_wait(r);
      axi_read(a, v);
    end
    set_ctrl(1);
    for (int h = 0; h < 4; h++) axi_write(A_HALT0 + 4 * h, 0);
    tick(8);

    // per-symbol halts
    for (int sym = 0; sym < 128; sym += 9) begin
      axi_write(A_HALT0 + 4 * (sym / 32), 32'h1 << (sym % 32));
      tick(8);
      void'(send_add(1, sym, 0, 1, 5, 1));
      void'(send_add(1, (sym + 1) % 128, 0, 1, 5, 1));
      void'(send_retail(2, sym, 1, 0, 5));
      wait_idle();
      axi_write(A_HALT0 + 4 * (sym / 32), 0);
      tick(8);
    end

    // ENABLE cleared with a message waiting
    void'(send_add(1, 9, 1, 2, 5, 1));
    wait_idle();
    set_ctrl(0);
    void'(send_add(1, 9, 1, 2, 5, 1));
    tick(100);
    axi_read(A_COUNT0 + 4 * C_STALL, v);
    set_ctrl(1);
    wait_idle();
    read_counters();

    // CLEAR bit and strobe
    axi_write(A_CLEAR, 0);
    read_counters();
    axi_write(A_CLEAR, 1, 4'he);
    read_counters();
    axi_write(A_CLEAR, 1);
    tick(8);
    read_counters();

    // counters read during traffic
    gen_base = 10;
    gen_symbols = 4;
    gen_gap_pct = 20;
    gen_count = 0;
    gen_mode = 1;
    while (gen_count < 400) begin
      axi_read(A_COUNT0 + 4 * range(0, COUNTERS - 1), v, range(0, 2), range(0, 2));
      axi_read(A_STATUS, v);
    end
    gen_mode = 0;
    wait_idle();
    read_counters();

    // clears and reads at once during traffic
    gen_mode = 1;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk_axi);
      w = axi_op_new(1, A_CLEAR, 1, 4'hf, k % 2, (k / 2) % 2, 0);
      r = axi_op_new(0, A_COUNT0 + 4 * k, 0, 4'hf, 0, 0, 0);
      axi_wait(w);
      axi_wait(r);
      tick(range(5, 40));
    end
    gen_mode = 0;
    wait_idle();
    read_counters();
  endtask

  // ----------------------------------------------------------------
  // Sequence number and counters across their wraps
  // ----------------------------------------------------------------
  // One round sends 8 messages: 3 retail orders (one rejected), 3 adds,
  // 1 cancel, 1 unknown opcode, with 3 fills of 110 in all, 4 indicator
  // words and about 20 stalled cycles behind the first retail order.
  task automatic wrap_round(int sym, bit read_during);
    bit [31:0] a;
    void'(send_add(1, sym, 0, 6, 40, 1));
    void'(send_add(2, sym, 0, 6, 70, 1));
    a = send_add(3, sym, 0, 5, 30, 1);
    void'(send_retail(9, sym, 1, 0, 60));
    void'(send(make_gw(0, 4, sym, 1, 0, 0, 0, new_ref())));
    void'(send(retail_word(9, sym, 1, 0, 0)));
    if (read_during) read_counters();
    wait_idle();
    void'(send_cancel_of(a));
    void'(send_retail(9, sym, 1, 0, 500));
    if (read_during) read_counters();
    wait_idle();
    read_counters();
  endtask

  task automatic test_wraps();
    bit [31:0] near[COUNTERS];
    bit [31:0] last[COUNTERS];
    power_up();
    for (int i = 0; i < 20; i++) void'(send_add(i % 4, 30 + i % 3, i % 2, i % 8, 10, 1));
    wait_idle();

    // Each counter is a few events short of 2^32 and the sequence number
    // 6 messages short of 2^22, so every one wraps in the first round.
    near = '{32'hffff_fffe, 32'hffff_fffd, 32'hffff_ffff, 32'hffff_fffe,
             32'hffff_fffe, 32'hffff_ffc0, 32'hffff_fffe, 32'hffff_fff6};
    preload(22'h3f_fffa, near);
    read_counters();
    for (int k = 0; k < 3; k++) wrap_round(40 + k, k != 1);

    // every counter at its top value, one message at sequence number 2^22 - 1
    for (int i = 0; i < COUNTERS; i++) last[i] = 32'hffff_ffff;
    preload(22'h3f_ffff, last);
    read_counters();
    void'(send_add(5, 44, 0, 3, 25, 1));
    wait_idle();
    read_counters();
    void'(send_retail(6, 44, 1, 0, 10));
    void'(send_retail(6, 44, 1, 0, 15));
    wait_idle();
    read_counters();

    // a clear and a core reset after the wraps
    axi_write(A_CLEAR, 1);
    tick(8);
    read_counters();
    preload(22'h3f_fffe, near);
    wrap_round(45, 0);
    core_reset(4);
    wait_idle();
    read_counters();
    wrap_round(46, 0);
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  task automatic finish_run();
    gen_mode = 0;
    axi_mode = 0;
    tr_low_pct = 0;
    md_low_pct = 0;
    wait_idle();
    read_counters();
    wait_idle();
    if ((test_name == "workload" || test_name == "limits") && cap_returns == 0)
      fail("no level size came back under the cap");
    if (lat_count > 0) begin
      $display("FIGURE retail_latency_max_cycles %0d", lat_max);
      $display("FIGURE retail_latency_min_cycles %0d", lat_min);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d messages, %0d trade-reporting words, %0d indicator words, %0d AXI accesses, %0d reads judged, %0d core and %0d AXI resets",
             accept_count, words_seen, md_seen_n, axi_ops, reads_checked, core_resets, axi_resets);
    $display("%0d level sizes back under the cap", cap_returns);
    if (sram_probed) begin
      sram_judge();
      if (sram_judged == 0 || cycle - sram_next > 2) fail("SRAM enables not judged to the end of the run");
      $display("SRAM enables judged in %0d cycles", sram_judged);
    end else begin
      $display("SRAM enables not probed");
    end
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    if (rng_state == 0) rng_state = 1;
    foreach (sram_want[i]) begin
      sram_want[i] = SRAM_IDLE;
      sram_from[i] = -1;
    end
    case (test_name)
      "workload":  test_workload();
      "random":    test_random();
      "limits":    test_limits();
      "corners":   test_corners();
      "stalls":    test_stalls();
      "resets":    test_resets();
      "minreset":  test_minreset();
      "registers": test_registers();
      "wraps":     test_wraps();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

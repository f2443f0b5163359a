// ----------------------------------------------------------------
// sweep_engine.v
// Retail sweep and commit sequencer
// ----------------------------------------------------------------

module sweep_engine #(
  parameter SWEEP_DEPTH = 8
) (
  input          clk,
  input          rst_n,

  // decoded message, cycle 0
  input          message_valid,
  input          is_retail,
  input          is_add,
  input          is_cancel,
  input  [2:0]   status,
  input  [7:0]   provider,
  input  [6:0]   symbol,
  input          side,
  input  [2:0]   level,
  input  [15:0]  quantity,
  input  [15:0]  minimum,
  input  [8:0]   slot,
  input  [3:0]   tag,
  input  [31:0]  reference,
  input  [21:0]  seq_number,

  // level tables
  output [7:0]   level_read,
  output [7:0]   level_write,
  output [7:0]   level_address,
  output [71:0]  level_write_head,
  output [71:0]  level_write_tail,
  output [79:0]  level_write_count,
  output [199:0] level_write_aggregate,
  input  [71:0]  level_head,
  input  [71:0]  level_tail,
  input  [79:0]  level_count,
  input  [199:0] level_aggregate,

  // record banks
  output         bank0_ce,
  output         bank0_we,
  output [7:0]   bank0_addr,
  output [63:0]  bank0_wdata,
  input  [63:0]  bank0_rdata,
  output         bank1_ce,
  output         bank1_we,
  output [7:0]   bank1_addr,
  output [63:0]  bank1_wdata,
  input  [63:0]  bank1_rdata,

  // pool state
  input  [8:0]   alloc_slot,
  output         take_valid,
  output [8:0]   take_slot,
  output         free_valid,
  output [8:0]   free_slot,
  output         read_capture,
  output [7:0]   read_flags_index,
  input          used_read,
  output         prev_write,
  output [8:0]   prev_write_slot,
  output [8:0]   prev_write_value,
  input  [8:0]   prev_read,
  output         flags_write,
  output [7:0]   flags_write_index,
  output [7:0]   flags_write_value,
  input  [7:0]   flags_read,

  // fills and completion
  output         fill_valid,
  output [7:0]   fill_provider,
  output [2:0]   fill_level,
  output [8:0]   fill_slot,
  output [3:0]   fill_tag,
  output [15:0]  fill_quantity,
  output [15:0]  fill_left,
  output [3:0]   fill_index,
  output         done_valid,
  output [2:0]   done_status,
  output [15:0]  done_filled,
  output [15:0]  done_cancelled,
  output [3:0]   done_fills,

  // acknowledgments
  output         ack_valid,
  output         ack_is_add,
  output         ack_is_cancel,
  output [2:0]   ack_status,
  output [3:0]   given_tag,
  output [2:0]   resting_level,
  output [15:0]  resting_quantity,
  output [15:0]  level_size,

  // message fields held for the builders
  output [7:0]   msg_provider,
  output [6:0]   msg_symbol,
  output         msg_side,
  output [2:0]   msg_level,
  output [15:0]  msg_quantity,
  output [8:0]   msg_slot,
  output [3:0]   msg_tag,
  output [31:0]  msg_reference,
  output [21:0]  msg_seq_number,

  // indicator
  output         indicator_valid,
  output         indicator_side,
  output [7:0]   indicator_mask,

  // unused output credits
  output [4:0]   tr_release,
  output         md_release
);

  localparam integer DEPTH = SWEEP_DEPTH;

  localparam integer FINAL_STEP_NUMBER  = DEPTH + 4;
  localparam integer RETAIL_STEP_NUMBER = 2 * DEPTH + 3;
  localparam integer LAST_INDEX_NUMBER  = DEPTH - 1;

  localparam [4:0] STEP_LAST_OTHER  = 5'd3;
  localparam [4:0] STEP_FINAL       = FINAL_STEP_NUMBER[4:0];
  localparam [4:0] STEP_LAST_RETAIL = RETAIL_STEP_NUMBER[4:0];
  localparam [3:0] LAST_INDEX       = LAST_INDEX_NUMBER[3:0];
  localparam [4:0] DEPTH_WORDS      = DEPTH[4:0];

  localparam [2:0] STATUS_OK        = 3'd0;
  localparam [2:0] STATUS_NOT_FOUND = 3'd5;

  // ---------------------------------------------------------------
  // Message registers
  // ---------------------------------------------------------------

  reg         m_retail;
  reg         m_add;
  reg         m_cancel;
  reg  [2:0]  m_status;
  reg  [7:0]  m_provider;
  reg  [6:0]  m_symbol;
  reg         m_side;
  reg  [2:0]  m_level;
  reg  [15:0] m_quantity;
  reg  [15:0] m_minimum;
  reg  [8:0]  m_slot;
  reg  [3:0]  m_tag;
  reg  [31:0] m_reference;
  reg  [21:0] m_seq_number;

  wire        m_ok;

  always @(posedge clk) begin
    if (message_valid) begin
      m_retail     <= is_retail;
      m_add        <= is_add;
      m_cancel     <= is_cancel;
      m_status     <= status;
      m_provider   <= provider;
      m_symbol     <= symbol;
      m_side       <= side;
      m_level      <= level;
      m_quantity   <= quantity;
      m_minimum    <= minimum;
      m_slot       <= is_add ? alloc_slot : slot;
      m_tag        <= tag;
      m_reference  <= reference;
      m_seq_number <= seq_number;
    end
  end

  assign m_ok = (m_status == STATUS_OK);

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  reg        busy;
  reg  [4:0] step;
  wire       last_step;

  assign last_step = m_retail ? (step == STEP_LAST_RETAIL) : (step == STEP_LAST_OTHER);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (message_valid) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      step <= step + 1'b1;
      if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  wire step1;
  wire step2;
  wire step3;
  wire final_step;
  wire write_back;

  assign step1      = busy & (step == 5'd1);
  assign step2      = busy & (step == 5'd2);
  assign step3      = busy & (step == 5'd3);
  assign final_step = busy & m_retail & (step == STEP_FINAL);
  assign write_back = busy & m_retail & (step >= STEP_FINAL);

  // ---------------------------------------------------------------
  // Record on the bank outputs
  // ---------------------------------------------------------------

  reg         read_bank;
  wire [63:0] record;
  wire [8:0]  record_next;
  wire [15:0] record_quantity;
  wire [15:0] record_minimum;
  wire [7:0]  record_provider;
  wire [6:0]  record_symbol;
  wire        record_side;
  wire [2:0]  record_level;
  wire [3:0]  record_tag;

  assign record          = read_bank ? bank1_rdata : bank0_rdata;
  assign record_next     = record[63:55];
  assign record_quantity = record[54:39];
  assign record_minimum  = record[38:23];
  assign record_provider = record[22:15];
  assign record_symbol   = record[14:8];
  assign record_side     = record[7];
  assign record_level    = record[6:4];
  assign record_tag      = record[3:0];

  // ---------------------------------------------------------------
  // Level words held for the message
  // ---------------------------------------------------------------

  reg  [71:0]  lw_head;
  reg  [71:0]  lw_tail;
  reg  [79:0]  lw_count;
  reg  [199:0] lw_aggregate;
  reg  [7:0]   old_flags;
  reg  [7:0]   touched;

  // ---------------------------------------------------------------
  // Add and cancel state
  // ---------------------------------------------------------------

  reg  [8:0]  s_head;
  reg  [8:0]  s_tail;
  reg  [9:0]  s_count;
  reg  [24:0] s_aggregate;
  reg  [3:0]  a_tag;
  reg         a_empty;
  reg         a_pending;
  reg         c_ok;
  reg  [8:0]  c_next;
  reg  [15:0] c_quantity;
  reg  [2:0]  c_level;
  reg  [8:0]  c_pred;
  reg         c_pred_write;

  wire [8:0]  add_old_tail;
  wire        add_tail_bank;
  wire        add_same_bank;
  wire [63:0] add_record;
  wire [63:0] add_tail_record;
  wire        add_commit;

  wire [2:0]  cancel_level;
  wire [8:0]  cancel_next;
  wire [15:0] cancel_quantity;
  wire        cancel_is_head;
  wire        cancel_is_tail;
  wire        cancel_empties;
  wire [63:0] cancel_pred_record;
  wire        cancel_commit;
  wire        cancel_match;

  // add: list of the new order, held since step 1
  assign add_old_tail    = s_tail;
  assign add_tail_bank   = s_tail[0];
  assign add_same_bank   = ~a_empty & (add_tail_bank == m_slot[0]);
  assign add_record      = {9'd0, m_quantity, m_minimum, m_provider, m_symbol, m_side, m_level, a_tag};
  assign add_tail_record = {m_slot, record[54:0]};
  assign add_commit      = step2 & m_add & m_ok;

  // cancel: list of the resting order, from its own record
  assign cancel_level       = c_level;
  assign cancel_next        = c_next;
  assign cancel_quantity    = c_quantity;
  assign cancel_is_head     = (s_head == m_slot);
  assign cancel_is_tail     = (s_tail == m_slot);
  assign cancel_empties     = (s_count == 10'd1);
  assign cancel_pred_record = {cancel_next, record[54:0]};
  assign cancel_commit      = step2 & m_cancel & c_ok;

  assign cancel_match = used_read & (record_tag == m_tag) & (record_provider == m_provider) &
                        (record_symbol == m_symbol) & (record_side == m_side);

  always @(posedge clk) begin
    if (step1) begin
      a_tag      <= record_tag + 1'b1;
      a_empty    <= ~flags_read[m_level];
      c_ok       <= m_ok & cancel_match;
      c_next     <= record_next;
      c_quantity <= record_quantity;
      c_level    <= record_level;
      c_pred     <= prev_read;
    end
  end

  // level word of the add's own level, or of the cancelled order's level
  wire [2:0] select_level;

  assign select_level = m_add ? m_level : record_level;

  always @(posedge clk) begin
    if (step1) begin
      s_head      <= level_head[9*select_level +: 9];
      s_tail      <= level_tail[9*select_level +: 9];
      s_count     <= level_count[10*select_level +: 10];
      s_aggregate <= level_aggregate[25*select_level +: 25];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      a_pending    <= 1'b0;
      c_pred_write <= 1'b0;
    end else begin
      a_pending    <= add_commit & add_same_bank;
      c_pred_write <= cancel_commit & ~cancel_is_head;
    end
  end

  // ---------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------

  reg  [7:0]  plan;
  reg         w_active;
  reg  [8:0]  w_slot;
  reg  [2:0]  w_level;
  reg  [8:0]  w_tail;
  reg  [7:0]  w_rest;
  reg  [3:0]  w_index;
  reg         w_first;

  wire [2:0]  first_level;
  wire [8:0]  first_head;
  wire [2:0]  next_level;
  wire [8:0]  next_head;
  wire        has_next;
  wire        at_tail;
  wire        walk_more;
  wire        walk_follow;
  wire        walk_jump;
  wire [8:0]  walk_slot;
  wire [7:0]  least_mask;

  assign least_mask  = 8'hff << m_level;
  assign first_level = highest8(plan);
  assign first_head  = lw_head[9*first_level +: 9];
  assign next_level  = highest8(w_rest);
  assign next_head   = lw_head[9*next_level +: 9];
  assign has_next    = (w_rest != 8'd0);

  // next record: the head of the next planned level after a tail,
  // otherwise the next slot of the record on the bank outputs
  assign at_tail     = (w_slot == w_tail);
  assign walk_more   = w_active & (w_index != LAST_INDEX);
  assign walk_follow = walk_more & ~at_tail;
  assign walk_jump   = walk_more & at_tail & has_next;
  assign walk_slot   = at_tail ? next_head : record_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_active <= 1'b0;
    end else if (step2 & m_retail) begin
      w_active <= (plan != 8'd0);
    end else begin
      w_active <= walk_follow | walk_jump;
    end
  end

  always @(posedge clk) begin
    if (step1) begin
      plan <= flags_read & least_mask & {8{m_ok}};
    end
    if (step2 & m_retail) begin
      w_slot  <= first_head;
      w_level <= first_level;
      w_tail  <= lw_tail[9*first_level +: 9];
      w_rest  <= plan & ~(8'd1 << first_level);
      w_index <= 4'd0;
      w_first <= 1'b1;
    end else if (w_active) begin
      w_slot  <= walk_slot;
      w_index <= w_index + 1'b1;
      w_first <= at_tail;
      if (at_tail) begin
        w_level <= next_level;
        w_tail  <= lw_tail[9*next_level +: 9];
        w_rest  <= w_rest & ~(8'd1 << next_level);
      end
    end
  end

  // ---------------------------------------------------------------
  // Fill decisions, registered one cycle after each record
  // ---------------------------------------------------------------

  reg  [15:0] remaining;
  reg  [3:0]  fills;
  reg         d_valid;
  reg         d_fill;
  reg  [15:0] d_quantity;
  reg  [15:0] d_left;
  reg  [8:0]  d_slot;
  reg  [2:0]  d_level;
  reg         d_at_tail;
  reg         d_first;
  reg  [8:0]  d_next;
  reg  [38:0] d_rest;
  reg  [3:0]  d_index;
  reg  [3:0]  d_fill_index;

  wire        minimum_met;
  wire [16:0] remaining_less_quantity;
  wire [15:0] quantity_less_remaining;
  wire        covers;
  wire        fill_now;

  assign minimum_met             = (remaining >= record_minimum);
  assign remaining_less_quantity = {1'b0, remaining} - {1'b0, record_quantity};
  assign quantity_less_remaining = record_quantity - remaining;
  assign covers                  = ~remaining_less_quantity[16];
  assign fill_now                = w_active & minimum_met;

  always @(posedge clk) begin
    if (step1) begin
      remaining <= m_quantity;
      fills     <= 4'd0;
    end else if (fill_now) begin
      remaining <= covers ? remaining_less_quantity[15:0] : 16'd0;
      fills     <= fills + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= w_active;
    end
  end

  always @(posedge clk) begin
    if (w_active) begin
      d_fill       <= minimum_met;
      d_quantity   <= covers ? record_quantity : remaining;
      d_left       <= ~minimum_met ? record_quantity : (covers ? 16'd0 : quantity_less_remaining);
      d_slot       <= w_slot;
      d_level      <= w_level;
      d_at_tail    <= at_tail;
      d_first      <= w_first;
      d_next       <= record_next;
      d_rest       <= record[38:0];
      d_index      <= w_index;
      d_fill_index <= fills;
    end
  end

  // ---------------------------------------------------------------
  // Unlinking, one decision per cycle
  // ---------------------------------------------------------------

  // A filled-out order leaves its list. The kept order before it on the
  // same level, if any, takes its next slot, and the order after it takes
  // that kept order as predecessor. Without one, the next slot becomes
  // the head.
  reg         k_seen;
  reg  [8:0]  k_slot;
  reg  [3:0]  k_index;
  reg  [64*DEPTH-1:0] r_records;
  reg  [9*DEPTH-1:0]  r_slots;
  reg  [DEPTH-1:0]    r_dirty;

  wire        d_removed;
  wire        d_kept;
  wire        d_partial;
  wire        kept_before;

  assign d_removed   = d_valid & d_fill & (d_left == 16'd0);
  assign d_kept      = d_valid & ~d_removed;
  assign d_partial   = d_valid & d_fill & (d_left != 16'd0);
  assign kept_before = ~d_first & k_seen;

  always @(posedge clk) begin
    if (d_valid) begin
      if (d_kept) begin
        k_seen  <= 1'b1;
        k_slot  <= d_slot;
        k_index <= d_index;
      end else begin
        k_seen <= kept_before;
      end
    end
  end

  always @(posedge clk) begin : record_buffer
    integer n;
    if (step1) begin
      r_dirty <= {DEPTH{1'b0}};
    end else if (d_valid) begin
      for (n = 0; n < DEPTH; n = n + 1) begin
        if (d_index == n[3:0]) begin
          r_records[64*n +: 64] <= {d_next, d_left, d_rest};
          r_slots[9*n +: 9]     <= d_slot;
          r_dirty[n]            <= d_partial;
        end else if (d_removed & kept_before & (k_index == n[3:0])) begin
          r_records[64*n+55 +: 9] <= d_next;
          r_dirty[n]              <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Level words: load, add, cancel and sweep updates
  // ---------------------------------------------------------------

  // new level word of an add or a cancel
  wire        commit;
  wire [2:0]  commit_level;
  wire [8:0]  commit_head;
  wire [8:0]  commit_tail;
  wire [9:0]  commit_count;
  wire [24:0] commit_aggregate;

  assign commit           = add_commit | cancel_commit;
  assign commit_level     = m_add ? m_level : cancel_level;
  assign commit_head      = m_add ? (a_empty ? m_slot : s_head) : (cancel_is_head ? cancel_next : s_head);
  assign commit_tail      = m_add ? m_slot : (cancel_is_tail ? c_pred : s_tail);
  assign commit_count     = m_add ? (a_empty ? 10'd1 : s_count + 1'b1) : s_count - 1'b1;
  assign commit_aggregate = m_add ? (a_empty ? {9'd0, m_quantity} : s_aggregate + {9'd0, m_quantity}) :
                                    s_aggregate - {9'd0, cancel_quantity};

  always @(posedge clk) begin : level_words
    integer n;
    if (step1) begin
      lw_head      <= level_head;
      lw_tail      <= level_tail;
      lw_count     <= level_count;
      lw_aggregate <= level_aggregate;
      old_flags    <= flags_read;
    end else begin
      for (n = 0; n < 8; n = n + 1) begin
        if (commit & (commit_level == n[2:0])) begin
          lw_head[9*n +: 9]        <= commit_head;
          lw_tail[9*n +: 9]        <= commit_tail;
          lw_count[10*n +: 10]     <= commit_count;
          lw_aggregate[25*n +: 25] <= commit_aggregate;
        end else if (d_valid & (d_level == n[2:0])) begin
          if (d_removed) begin
            lw_count[10*n +: 10] <= lw_count[10*n +: 10] - 1'b1;
            if (~kept_before) begin
              lw_head[9*n +: 9] <= d_next;
            end
            if (d_at_tail & kept_before) begin
              lw_tail[9*n +: 9] <= k_slot;
            end
          end
          if (d_fill) begin
            lw_aggregate[25*n +: 25] <= lw_aggregate[25*n +: 25] - {9'd0, d_quantity};
          end
        end
      end
    end
  end

  // level size for the acknowledgment at edge 4
  // The new aggregate is registered here and capped in the next cycle,
  // which keeps the cap off the adder path into the level word registers.
  reg  [24:0] ack_aggregate;

  always @(posedge clk) begin
    if (step2) begin
      ack_aggregate <= commit_aggregate;
    end
  end

  always @(posedge clk) begin
    if (step1) begin
      touched <= 8'd0;
    end else if (commit) begin
      touched <= 8'd1 << commit_level;
    end else if (d_valid & d_fill) begin
      touched <= touched | (8'd1 << d_level);
    end
  end

  // ---------------------------------------------------------------
  // Flags and indicator
  // ---------------------------------------------------------------

  wire [7:0] emptied;
  wire       add_indicator;
  wire       cancel_indicator;
  wire       retail_indicator;

  generate
    genvar v;
    for (v = 0; v < 8; v = v + 1) begin : emptied_cell
      assign emptied[v] = touched[v] & (lw_count[10*v +: 10] == 10'd0);
    end
  endgenerate

  assign add_indicator    = add_commit & a_empty;
  assign cancel_indicator = cancel_commit & cancel_empties;
  assign retail_indicator = final_step & (emptied != 8'd0);

  assign indicator_valid = add_indicator | cancel_indicator | retail_indicator;
  assign indicator_side  = m_side ^ m_retail;
  assign indicator_mask  = m_add    ? (old_flags | (8'd1 << m_level)) :
                           m_cancel ? (old_flags & ~(8'd1 << cancel_level)) :
                                      (old_flags & ~emptied);

  assign flags_write       = indicator_valid;
  assign flags_write_index = {m_symbol, indicator_side};
  assign flags_write_value = indicator_mask;

  // ---------------------------------------------------------------
  // Level table ports
  // ---------------------------------------------------------------

  wire [7:0] read_now;
  wire       level_commit;

  // Reads in cycle 0 ignore the status, which settles late, and a
  // rejected message leaves what it read unused.
  assign read_now = ~message_valid           ? 8'd0 :
                    is_add                   ? (8'd1 << level) :
                    (is_retail | is_cancel)  ? 8'hff :
                                               8'd0;

  assign level_commit = (step3 & ~m_retail & (m_add | m_cancel)) | final_step;

  assign level_read    = read_now;
  assign level_write   = level_commit ? touched : 8'd0;
  assign level_address = message_valid ? {symbol, side ^ is_retail} : {m_symbol, m_side ^ m_retail};

  assign level_write_head      = lw_head;
  assign level_write_tail      = lw_tail;
  assign level_write_count     = lw_count;
  assign level_write_aggregate = lw_aggregate;

  // ---------------------------------------------------------------
  // Record bank ports
  // ---------------------------------------------------------------

  wire [3:0]  wb_index;
  wire        wb_write;
  wire [8:0]  wb_slot;
  wire [63:0] wb_record;

  reg         wb_dirty;
  reg  [8:0]  wb_slot_now;
  reg  [63:0] wb_record_now;

  assign wb_index = step[3:0] - STEP_FINAL[3:0];

  always @(*) begin : write_back_select
    integer n;
    wb_dirty      = 1'b0;
    wb_slot_now   = 9'd0;
    wb_record_now = 64'd0;
    for (n = 0; n < DEPTH; n = n + 1) begin
      if (wb_index == n[3:0]) begin
        wb_dirty      = r_dirty[n];
        wb_slot_now   = r_slots[9*n +: 9];
        wb_record_now = r_records[64*n +: 64];
      end
    end
  end

  assign wb_write  = write_back & wb_dirty;
  assign wb_slot   = wb_slot_now;
  assign wb_record = wb_record_now;

  // requests other than following a next slot
  reg         other_ce   [0:1];
  reg         other_we   [0:1];
  reg  [7:0]  other_addr [0:1];
  reg  [63:0] other_data [0:1];

  wire        first_read;
  wire [8:0]  first_read_slot;
  wire        tail_read;
  wire        pred_read;
  wire        add_tail_write;
  wire        add_new_write;
  wire        cancel_pred_write;

  assign first_read      = message_valid & (is_add | is_cancel);
  assign first_read_slot = is_add ? alloc_slot : slot;
  assign tail_read       = step1 & m_add & m_ok;
  assign pred_read       = cancel_commit & ~cancel_is_head;

  assign add_tail_write    = add_commit & ~a_empty;
  assign add_new_write     = (add_commit & ~add_same_bank) | a_pending;
  assign cancel_pred_write = c_pred_write;

  wire [8:0] level_tail_now;

  assign level_tail_now = level_tail[9*m_level +: 9];

  always @(*) begin : bank_requests
    integer n;
    for (n = 0; n < 2; n = n + 1) begin
      other_ce[n]   = 1'b0;
      other_we[n]   = 1'b0;
      other_addr[n] = 8'd0;
      other_data[n] = wb_record;
      if (first_read & (first_read_slot[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_addr[n] = first_read_slot[8:1];
      end
      if (pred_read & (c_pred[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_addr[n] = c_pred[8:1];
      end
      if (step2 & m_retail & (plan != 8'd0) & (first_head[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_addr[n] = first_head[8:1];
      end
      if (walk_jump & (next_head[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_addr[n] = next_head[8:1];
      end
      if (add_tail_write & (add_tail_bank == n[0])) begin
        other_ce[n]   = 1'b1;
        other_we[n]   = 1'b1;
        other_addr[n] = add_old_tail[8:1];
        other_data[n] = add_tail_record;
      end
      if (add_new_write & (m_slot[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_we[n]   = 1'b1;
        other_addr[n] = m_slot[8:1];
        other_data[n] = add_record;
      end
      if (cancel_pred_write & (c_pred[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_we[n]   = 1'b1;
        other_addr[n] = c_pred[8:1];
        other_data[n] = cancel_pred_record;
      end
      if (wb_write & (wb_slot[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_we[n]   = 1'b1;
        other_addr[n] = wb_slot[8:1];
      end

      // the old tail comes from a level table output, so it takes the last select
      if (tail_read & (level_tail_now[0] == n[0])) begin
        other_ce[n]   = 1'b1;
        other_addr[n] = level_tail_now[8:1];
      end
    end
  end

  // In a walk the next slot read from a bank passes only the bank select
  // and this select before it addresses the next record. Both selects are
  // driven from registers (read_bank, and walk_follow from the walk state).
  assign bank0_ce    = walk_follow ? ~record_next[0] : other_ce[0];
  assign bank0_we    = ~walk_follow & other_we[0];
  assign bank0_addr  = walk_follow ? record_next[8:1] : other_addr[0];
  assign bank0_wdata = other_data[0];
  assign bank1_ce    = walk_follow ? record_next[0] : other_ce[1];
  assign bank1_we    = ~walk_follow & other_we[1];
  assign bank1_addr  = walk_follow ? record_next[8:1] : other_addr[1];
  assign bank1_wdata = other_data[1];

  always @(posedge clk) begin
    read_bank <= bank1_ce & ~bank1_we;
  end

  // ---------------------------------------------------------------
  // Pool state
  // ---------------------------------------------------------------

  assign take_valid = step1 & m_add & m_ok;
  assign take_slot  = m_slot;

  assign free_valid = cancel_commit | d_removed;
  assign free_slot  = cancel_commit ? m_slot : d_slot;

  assign read_capture     = message_valid;
  assign read_flags_index = {symbol, side ^ is_retail};

  assign prev_write       = add_tail_write | (cancel_commit & ~cancel_is_tail) |
                            (d_removed & kept_before & ~d_at_tail);
  assign prev_write_slot  = add_commit ? m_slot : (cancel_commit ? cancel_next : d_next);
  assign prev_write_value = add_commit ? add_old_tail : (cancel_commit ? c_pred : k_slot);

  // ---------------------------------------------------------------
  // Builder outputs
  // ---------------------------------------------------------------

  assign fill_valid    = d_valid & d_fill;
  assign fill_provider = d_rest[22:15];
  assign fill_level    = d_level;
  assign fill_slot     = d_slot;
  assign fill_tag      = d_rest[3:0];
  assign fill_quantity = d_quantity;
  assign fill_left     = d_left;
  assign fill_index    = d_fill_index;

  assign done_valid     = final_step;
  assign done_status    = m_status;
  assign done_filled    = m_quantity - remaining;
  assign done_cancelled = remaining;
  assign done_fills     = fills;

  assign ack_valid        = step3 & ~m_retail;
  assign ack_is_add       = m_add;
  assign ack_is_cancel    = m_cancel;
  assign ack_status       = (m_cancel & m_ok & ~c_ok) ? STATUS_NOT_FOUND : m_status;
  assign given_tag        = a_tag;
  assign resting_level    = cancel_level;
  assign resting_quantity = cancel_quantity;
  assign level_size       = (ack_aggregate[24:16] != 9'd0) ? 16'hffff : ack_aggregate[15:0];

  assign msg_provider   = m_provider;
  assign msg_symbol     = m_symbol;
  assign msg_side       = m_side;
  assign msg_level      = m_level;
  assign msg_quantity   = m_quantity;
  assign msg_slot       = m_slot;
  assign msg_tag        = m_tag;
  assign msg_reference  = m_reference;
  assign msg_seq_number = m_seq_number;

  // credits not used by the message
  assign tr_release = final_step ? (DEPTH_WORDS - {1'b0, fills}) : 5'd0;
  assign md_release = ((step2 & ~m_retail) | final_step) & ~indicator_valid;

  // ---------------------------------------------------------------
  // Highest set bit
  // ---------------------------------------------------------------

  function [2:0] highest8;
    input [7:0] bits;
    integer k;
    begin
      highest8 = 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        if (bits[k]) begin
          highest8 = k[2:0];
        end
      end
    end
  endfunction

endmodule

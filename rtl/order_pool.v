// ----------------------------------------------------------------
// order_pool.v
// Order records, slot allocation, links and flags
// ----------------------------------------------------------------

module order_pool (
  input          clk,
  input          rst_n,
  input          scan_en,

  // record banks, slot bit 0 selects the bank
  input          bank0_ce,
  input          bank0_we,
  input  [7:0]   bank0_addr,
  input  [63:0]  bank0_wdata,
  output [63:0]  bank0_rdata,
  input          bank1_ce,
  input          bank1_we,
  input  [7:0]   bank1_addr,
  input  [63:0]  bank1_wdata,
  output [63:0]  bank1_rdata,

  // slot allocation
  output [8:0]   alloc_slot,
  output         alloc_full,
  input          take_valid,
  input  [8:0]   take_slot,
  input          free_valid,
  input  [8:0]   free_slot,
  output [9:0]   resting_orders,

  // reads for the next message, registered on the edge after cycle 0
  input          read_capture,
  input  [8:0]   gateway_slot,
  input  [7:0]   read_flags_index,
  output         used_read,
  output [8:0]   prev_read,
  output [7:0]   flags_read,

  // previous links
  input          prev_write,
  input  [8:0]   prev_write_slot,
  input  [8:0]   prev_write_value,

  // non-empty flags, eight levels per symbol-side
  input          flags_write,
  input  [7:0]   flags_write_index,
  input  [7:0]   flags_write_value
);

  genvar g;

  // ---------------------------------------------------------------
  // Record banks
  // ---------------------------------------------------------------

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata),
    .rdata (bank0_rdata)
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata),
    .rdata (bank1_rdata)
  );

  // ---------------------------------------------------------------
  // Slot-in-use vector, 16 gated groups of 32
  // ---------------------------------------------------------------

  wire [511:0] used;

  generate
    for (g = 0; g < 16; g = g + 1) begin : used_group
      reg  [31:0] bits;
      wire        hit_take;
      wire        hit_free;
      wire        group_clock;

      assign hit_take = take_valid & (take_slot[8:5] == g);
      assign hit_free = free_valid & (free_slot[8:5] == g);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (hit_take | hit_free | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always @(posedge group_clock) begin : write_bits
        integer k;
        if (!rst_n) begin
          bits <= 32'd0;
        end else begin
          for (k = 0; k < 32; k = k + 1) begin
            if (hit_take & (take_slot[4:0] == k[4:0])) begin
              bits[k] <= 1'b1;
            end else if (hit_free & (free_slot[4:0] == k[4:0])) begin
              bits[k] <= 1'b0;
            end
          end
        end
      end

      assign used[32*g+31:32*g] = bits;
    end
  endgenerate

  // Resting-order count. The change is one condition and a select,
  // because two exclusive conditions were read as a parallel choice with
  // an unknown default by the equivalence reference.
  reg [9:0] resting_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      resting_q <= 10'd0;
    end else if (take_valid != free_valid) begin
      resting_q <= take_valid ? resting_q + 1'b1 : resting_q - 1'b1;
    end
  end

  assign resting_orders = resting_q;

  // ---------------------------------------------------------------
  // Allocator, first free slot after the last one given
  // ---------------------------------------------------------------

  reg  [8:0]  last_given;
  reg  [15:0] group_any;
  reg  [4:0]  group_first [0:15];
  reg         above_any;
  reg  [4:0]  above_first;
  reg  [3:0]  scan_last;
  reg  [8:0]  candidate;
  reg         candidate_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_given <= 9'd511;
    end else if (take_valid) begin
      last_given <= take_slot;
    end
  end

  // stage 1: first free bit of every group, and of the part of the
  // last slot's group above it
  wire [511:0] free_bits;
  wire [31:0]  last_group_free;
  wire [31:0]  above_bits;
  wire [31:0]  above_mask;

  assign free_bits       = ~used;
  assign last_group_free = free_bits[32*last_given[8:5] +: 32];

  assign above_mask = 32'hffff_fffe << last_given[4:0];

  assign above_bits = last_group_free & above_mask;

  reg [15:0] group_any_next;
  reg [4:0]  group_first_next [0:15];
  reg        above_any_next;
  reg [4:0]  above_first_next;

  always @(*) begin : scan_groups
    integer k;
    for (k = 0; k < 16; k = k + 1) begin
      group_any_next[k]   = |free_bits[32*k +: 32];
      group_first_next[k] = first_set32(free_bits[32*k +: 32]);
    end
    above_any_next   = |above_bits;
    above_first_next = first_set32(above_bits);
  end

  always @(posedge clk) begin : scan_stage
    integer k;
    group_any   <= group_any_next;
    above_any   <= above_any_next;
    above_first <= above_first_next;
    scan_last   <= last_given[8:5];
    for (k = 0; k < 16; k = k + 1) begin
      group_first[k] <= group_first_next[k];
    end
  end

  // stage 2: a later group, else wrap to the first free group
  wire [15:0] later_groups;
  wire [15:0] later_any;
  wire [3:0]  later_group;
  wire [3:0]  wrap_group;

  assign later_groups = 16'hfffe << scan_last;

  assign later_any   = group_any & later_groups;
  assign later_group = first_set16(later_any);
  assign wrap_group  = first_set16(group_any);

  always @(posedge clk) begin
    candidate_valid <= above_any | (|group_any);
    if (above_any) begin
      candidate <= {scan_last, above_first};
    end else if (|later_any) begin
      candidate <= {later_group, group_first[later_group]};
    end else begin
      candidate <= {wrap_group, group_first[wrap_group]};
    end
  end

  // The candidate runs two cycles behind the vector, so a slot freed by
  // the message just before is offered from a bypass register until the
  // candidate has seen it.
  reg  [8:0] bypass_slot;
  reg  [1:0] bypass_count;
  wire       bypass_valid;
  wire [8:0] candidate_distance;
  wire [8:0] bypass_distance;
  wire       use_bypass;

  always @(posedge clk) begin
    if (!rst_n) begin
      bypass_count <= 2'd0;
    end else if (free_valid) begin
      bypass_count <= 2'd2;
    end else if (bypass_count != 2'd0) begin
      bypass_count <= bypass_count - 1'b1;
    end
  end

  always @(posedge clk) begin
    if (free_valid) begin
      bypass_slot <= free_slot;
    end
  end

  assign bypass_valid       = (bypass_count != 2'd0);
  assign candidate_distance = candidate - last_given - 1'b1;
  assign bypass_distance    = bypass_slot - last_given - 1'b1;
  assign use_bypass         = bypass_valid & (~candidate_valid | (bypass_distance < candidate_distance));

  assign alloc_slot = use_bypass ? bypass_slot : candidate;
  assign alloc_full = ~candidate_valid & ~bypass_valid;

  // ---------------------------------------------------------------
  // Previous links, 64 gated groups of 8 slots
  // ---------------------------------------------------------------

  wire [4607:0] prev_links;

  generate
    for (g = 0; g < 64; g = g + 1) begin : prev_group
      reg  [71:0] links;
      wire        hit;
      wire        group_clock;

      assign hit = prev_write & (prev_write_slot[8:3] == g);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (hit | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always @(posedge group_clock) begin : write_links
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
          if (hit & (prev_write_slot[2:0] == k[2:0])) begin
            links[9*k +: 9] <= prev_write_value;
          end
        end
      end

      assign prev_links[72*g+71:72*g] = links;
    end
  endgenerate

  // ---------------------------------------------------------------
  // Non-empty flags, one gated group per symbol-side
  // ---------------------------------------------------------------

  wire [7:0] flag_groups [0:255];

  generate
    for (g = 0; g < 256; g = g + 1) begin : flag_group
      reg  [7:0] bits;
      wire       hit;
      wire       group_clock;

      assign hit = flags_write & (flags_write_index == g);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (hit | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (group_clock)
      );

      always @(posedge group_clock) begin
        if (!rst_n) begin
          bits <= 8'd0;
        end else if (hit) begin
          bits <= flags_write_value;
        end
      end

      assign flag_groups[g] = bits;
    end
  endgenerate

  // ---------------------------------------------------------------
  // Array reads
  // ---------------------------------------------------------------

  // The slot field is copied from the gateway on every edge, so that the
  // 512-way selects start from a register next to the arrays. Whenever
  // read_capture is high the copy holds the word that the ingress
  // register took on the same edge.
  reg  [8:0] read_slot;

  always @(posedge clk) begin
    read_slot <= gateway_slot;
  end

  // The arrays are read in the cycle the message sits in the ingress
  // register, so the wide selects have a cycle of their own before the
  // engine uses them.
  reg        used_read_q;
  reg  [8:0] prev_read_q;
  reg  [7:0] flags_read_q;

  always @(posedge clk) begin
    if (read_capture) begin
      used_read_q  <= used[read_slot];
      prev_read_q  <= prev_links[9*read_slot +: 9];
      flags_read_q <= flag_groups[read_flags_index];
    end
  end

  assign used_read  = used_read_q;
  assign prev_read  = prev_read_q;
  assign flags_read = flags_read_q;

  // ---------------------------------------------------------------
  // Lowest set bit, as a tree of nibbles
  // ---------------------------------------------------------------

  // bit 3 needs no test, because the nibble is known to be nonzero
  function [1:0] first_set4;
    input [2:0] bits;
    begin
      first_set4 = bits[0] ? 2'd0 : (bits[1] ? 2'd1 : (bits[2] ? 2'd2 : 2'd3));
    end
  endfunction

  function [3:0] first_set16;
    input [15:0] bits;
    reg   [2:0]  any;
    reg   [1:0]  nibble;
    begin
      any[0]      = |bits[3:0];
      any[1]      = |bits[7:4];
      any[2]      = |bits[11:8];
      nibble      = first_set4(any);
      first_set16 = {nibble, first_set4(bits[4*nibble +: 3])};
    end
  endfunction

  function [4:0] first_set32;
    input [31:0] bits;
    begin
      first_set32 = (|bits[15:0]) ? {1'b0, first_set16(bits[15:0])} : {1'b1, first_set16(bits[31:16])};
    end
  endfunction

endmodule

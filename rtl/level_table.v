// ----------------------------------------------------------------
// level_table.v
// Level words of one improvement level
// ----------------------------------------------------------------

module level_table (
  input         clk,
  input         read,
  input         write,
  input  [7:0]  address,
  input  [8:0]  write_head,
  input  [8:0]  write_tail,
  input  [9:0]  write_count,
  input  [24:0] write_aggregate,
  output [8:0]  head,
  output [8:0]  tail,
  output [9:0]  count,
  output [24:0] aggregate
);

  wire [63:0] write_word;
  wire [63:0] read_word;

  // word layout: head, tail, count, aggregate, 11 spare bits
  assign write_word = {11'd0, write_head, write_tail, write_count, write_aggregate};

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (read | write),
    .we    (write),
    .addr  (address),
    .wdata (write_word),
    .rdata (read_word)
  );

  assign head      = read_word[52:44];
  assign tail      = read_word[43:35];
  assign count     = read_word[34:25];
  assign aggregate = read_word[24:0];

endmodule

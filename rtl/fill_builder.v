// ----------------------------------------------------------------
// fill_builder.v
// FILL and RETAIL_DONE trade-reporting words
// ----------------------------------------------------------------

module fill_builder (
  // fill of one resting order
  input          fill_valid,
  input  [7:0]   fill_provider,
  input  [2:0]   fill_level,
  input  [8:0]   fill_slot,
  input  [3:0]   fill_tag,
  input  [15:0]  fill_quantity,
  input  [15:0]  fill_left,
  input  [3:0]   fill_index,

  // end of the retail order
  input          done_valid,
  input  [2:0]   done_status,
  input  [15:0]  done_filled,
  input  [15:0]  done_cancelled,
  input  [3:0]   done_fills,

  // retail order fields
  input  [7:0]   retail_provider,
  input  [6:0]   symbol,
  input          retail_side,
  input  [2:0]   retail_level,
  input  [31:0]  reference,
  input  [21:0]  seq_number,

  output         push,
  output [127:0] word,

  output         ev_fill,
  output [15:0]  ev_fill_quantity,
  output         ev_retail_done,
  output         ev_reject
);

  localparam [2:0] TYPE_FILL        = 3'd1;
  localparam [2:0] TYPE_RETAIL_DONE = 3'd2;

  wire [127:0] fill_word;
  wire [127:0] done_word;

  assign fill_word = {TYPE_FILL, 3'd0, fill_provider, symbol, ~retail_side, fill_level,
                      fill_slot, fill_tag, fill_quantity, fill_left, reference, fill_index,
                      seq_number};

  assign done_word = {TYPE_RETAIL_DONE, done_status, retail_provider, symbol, retail_side,
                      retail_level, 9'd0, 4'd0, done_filled, done_cancelled, reference,
                      done_fills, seq_number};

  assign push = fill_valid | done_valid;
  assign word = fill_valid ? fill_word : done_word;

  // counter events
  assign ev_fill          = fill_valid;
  assign ev_fill_quantity = fill_quantity;
  assign ev_retail_done   = done_valid;
  assign ev_reject        = done_valid & (done_status != 3'd0);

endmodule

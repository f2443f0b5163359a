// ----------------------------------------------------------------
// ack_builder.v
// Add, cancel and bad-message acknowledgments
// ----------------------------------------------------------------

module ack_builder (
  input          ack_valid,
  input          is_add,
  input          is_cancel,
  input  [2:0]   status,

  // message fields
  input  [7:0]   provider,
  input  [6:0]   symbol,
  input          side,
  input  [2:0]   level,
  input  [15:0]  quantity,
  input  [8:0]   slot,
  input  [3:0]   tag,
  input  [31:0]  reference,
  input  [21:0]  seq_number,

  // results of the book
  input  [3:0]   given_tag,
  input  [2:0]   resting_level,
  input  [15:0]  resting_quantity,
  input  [15:0]  level_size,

  output         push,
  output [127:0] word,

  output         ev_add_ok,
  output         ev_cancel_ok,
  output         ev_reject
);

  localparam [2:0] TYPE_ADD_ACK     = 3'd3;
  localparam [2:0] TYPE_CANCEL_ACK  = 3'd4;
  localparam [2:0] TYPE_BAD_MESSAGE = 3'd5;

  wire         ok;
  wire [127:0] add_word;
  wire [127:0] cancel_word;
  wire [127:0] bad_word;

  assign ok = (status == 3'd0);

  assign add_word = {TYPE_ADD_ACK, status, provider, symbol, side, level,
                     ok ? slot : 9'd0, ok ? given_tag : 4'd0, quantity, ok ? level_size : 16'd0,
                     reference, 4'd0, seq_number};

  assign cancel_word = {TYPE_CANCEL_ACK, status, provider, symbol, side,
                        ok ? resting_level : 3'd0, slot, tag,
                        ok ? resting_quantity : 16'd0, ok ? level_size : 16'd0,
                        reference, 4'd0, seq_number};

  assign bad_word = {TYPE_BAD_MESSAGE, status, provider, symbol, side, 3'd0, 9'd0, 4'd0,
                     16'd0, 16'd0, reference, 4'd0, seq_number};

  assign push = ack_valid;
  assign word = is_add ? add_word : (is_cancel ? cancel_word : bad_word);

  // counter events
  assign ev_add_ok    = ack_valid & is_add & ok;
  assign ev_cancel_ok = ack_valid & is_cancel & ok;
  assign ev_reject    = ack_valid & ~ok;

endmodule

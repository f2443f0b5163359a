// ----------------------------------------------------------------
// indicator_builder.v
// Liquidity indicator word of one symbol-side
// ----------------------------------------------------------------

module indicator_builder (
  input         indicator_valid,
  input  [6:0]  symbol,
  input         side,
  input  [7:0]  mask,
  output        push,
  output [15:0] word,
  output        ev_indicator
);

  assign push         = indicator_valid;
  assign word         = {symbol, side, mask};
  assign ev_indicator = indicator_valid;

endmodule

// ----------------------------------------------------------------
// clock_gate.v
// Latch-based clock gate on the kit ICG cell
// ----------------------------------------------------------------

module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  // The kit cell is instantiated rather than inferred, so synthesis keeps
  // a real ICG with its gating checks and scan_en reaches the SE pin.
  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

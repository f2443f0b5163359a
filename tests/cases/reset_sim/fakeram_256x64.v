// ----------------------------------------------------------------
// fakeram_256x64.v
// SRAM model whose words start unknown
// ----------------------------------------------------------------

// Same ports and read-before-write behaviour as the bench model, but
// with no start-up clear: every word and the read register stay
// unknown until written, as in silicon after power-up.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule

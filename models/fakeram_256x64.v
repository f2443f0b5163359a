// ----------------------------------------------------------------
// fakeram_256x64.v
// Simulation model of the 256x64 single-port SRAM
// ----------------------------------------------------------------

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  integer word;

  // Start-up contents
  // Only words that are still unknown are cleared, so a four-state simulator
  // starts from zeros while a two-state one keeps its own random start.
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      if ($isunknown(memory[word]))
        memory[word] = 64'd0;
    end
    if ($isunknown(rd_out))
      rd_out = 64'd0;
  end

  // Read before write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule

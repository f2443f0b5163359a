// ----------------------------------------------------------------
// reset_sync.v
// Two-stage reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------

module reset_sync (
  input  clk,
  input  rst_in_n,
  output rst_out_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_out_n = second_stage;

endmodule

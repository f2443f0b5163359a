// ----------------------------------------------------------------
// umtata_rpi_probe_tb.sv
// Testbench with SRAM pin probes
// ----------------------------------------------------------------

`timescale 1ns/1ps

// This top reaches inside the design, so it runs on the RTL alone. The
// netlist runs keep to umtata_rpi_tb.
module umtata_rpi_probe_tb;

  umtata_rpi_tb bench ();

  // ----------------------------------------------------------------
  // SRAM wrapper pins, sampled in the middle of every cycle
  // ----------------------------------------------------------------
  logic [7:0]  level_ce;
  logic [7:0]  level_we;
  logic [63:0] level_addr;

  for (genvar l = 0; l < 8; l++) begin : level
    assign level_ce[l]          = bench.dut.level_slice[l].u_table.u_sram.ce;
    assign level_we[l]          = bench.dut.level_slice[l].u_table.u_sram.we;
    assign level_addr[8*l +: 8] = bench.dut.level_slice[l].u_table.u_sram.addr;
  end

  always @(negedge bench.clk_core)
    bench.sram_sample(level_ce, level_we, level_addr,
                      {bench.dut.u_pool.u_bank1.ce, bench.dut.u_pool.u_bank0.ce},
                      {bench.dut.u_pool.u_bank1.we, bench.dut.u_pool.u_bank0.we},
                      {bench.dut.u_pool.u_bank1.addr, bench.dut.u_pool.u_bank0.addr});

endmodule

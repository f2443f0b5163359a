// ----------------------------------------------------------------
// umtata_rpi_probe_tb.sv
// Testbench with SRAM pin probes and state preloads
// ----------------------------------------------------------------

`timescale 1ns/1ps

// This top reaches into the design's hierarchy, which neither the netlists
// nor the flattened mutant builds of sign-off keep, so it runs on the RTL
// alone and outside sign-off.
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

  // ----------------------------------------------------------------
  // Preloads
  // ----------------------------------------------------------------
  // The registers are written while the engine is idle, so the next
  // clock edge keeps the values.
  always @(negedge bench.clk_core)
    if (bench.preload_done != bench.preload_asked) begin
      bench.dut.u_ingress.seq_count         = bench.preload_seq;
      bench.dut.u_axi_regs.counter[0].count = bench.preload_count[0];
      bench.dut.u_axi_regs.counter[1].count = bench.preload_count[1];
      bench.dut.u_axi_regs.counter[2].count = bench.preload_count[2];
      bench.dut.u_axi_regs.counter[3].count = bench.preload_count[3];
      bench.dut.u_axi_regs.counter[4].count = bench.preload_count[4];
      bench.dut.u_axi_regs.counter[5].count = bench.preload_count[5];
      bench.dut.u_axi_regs.counter[6].count = bench.preload_count[6];
      bench.dut.u_axi_regs.counter[7].count = bench.preload_count[7];
      bench.preload_at   = bench.cycle;
      bench.preload_done = bench.preload_asked;
    end

endmodule

// ----------------------------------------------------------------
// scan_tb.sv
// Scan shift flush testbench of umtata_rpi
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // ================================================================
  // Settings
  // ================================================================

  localparam int  CHAINS      = 8;
  localparam int  SEGMENTS    = 5;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_AT    = 1.0;
  localparam real SAMPLE_AT   = 9.5;

  // Each segment must be longer than the longest chain, so that every
  // pattern fills the chain before the next one starts.
  int segment = 2048;

  // ================================================================
  // Ports and design
  // ================================================================

  logic         clk_scan   = 0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;
  wire          gw_ready;
  wire          tr_valid;
  wire  [127:0] tr_data;
  wire          md_valid;
  wire  [15:0]  md_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  // Shift mode: one scan clock on both clock ports, scan_en high and
  // both resets released, every functional input held low.
  umtata_rpi dut (
    .clk_core    (clk_scan),
    .clk_axi     (clk_scan),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .gw_valid    (1'b0),
    .gw_ready    (gw_ready),
    .gw_data     (96'd0),
    .tr_valid    (tr_valid),
    .tr_ready    (1'b0),
    .tr_data     (tr_data),
    .md_valid    (md_valid),
    .md_ready    (1'b0),
    .md_data     (md_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Patterns
  // ================================================================

  // Segments in order: all 0, all 1, alternating, a walking 1 and a
  // pseudo-random stream. Chains get different phases and seeds, so a
  // short between two chains shows.
  bit [31:0] random_state [CHAINS];

  function automatic bit pattern_bit(int chain, int cycle);
    int part  = cycle / segment;
    int index = cycle % segment;
    case (part)
      0: return 1'b0;
      1: return 1'b1;
      2: return 1'((index + chain) % 2);
      3: return index == 3 + 5 * chain;
      default: begin
        random_state[chain] ^= random_state[chain] << 13;
        random_state[chain] ^= random_state[chain] >> 17;
        random_state[chain] ^= random_state[chain] << 5;
        return random_state[chain][7];
      end
    endcase
  endfunction

  // ================================================================
  // Shift
  // ================================================================

  initial begin
    forever begin
      #(SCAN_PERIOD / 2);
      clk_scan = 1;
      #(SCAN_PERIOD / 2);
      clk_scan = 0;
    end
  end

  // scan_in changes well after each rise and scan_out is read just
  // before the next, so a chain of N flops returns bit k in cycle k + N
  // whether or not a lockup latch ends it.
  initial begin
    int       cycles;
    bit [7:0] driven;

    void'($value$plusargs("segment=%d", segment));
    for (int chain = 0; chain < CHAINS; chain++)
      random_state[chain] = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    cycles = SEGMENTS * segment;
    $display("SCAN-TB START chains %0d segment %0d cycles %0d", CHAINS, segment, cycles);

    @(posedge clk_scan);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++)
        driven[chain] = pattern_bit(chain, cycle);
      scan_in = driven;
      #(SAMPLE_AT - DRIVE_AT);
      $display("S %0d %b %b", cycle, driven, scan_out);
      @(posedge clk_scan);
    end

    $display("SCAN-TB DONE %0d cycles", cycles);
    $finish;
  end

endmodule

# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the spare-cell base of the 1 GHz grade
# ------------------------------------------------------------------

# Release 2.1 is the grade laid out again with spare cells, so the
# grade's settings stand, and the lines below add the spares.
source flow/umtata_rpi_1ghz/setup.tcl
set block_dir [file dirname [info script]]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Gate kinds with the tie that holds their inputs. Flops take the
# block's scan flop, and every input but the clock is tied low.
set spare_gates {
  inv    INV    low
  buf    BUF    low
  nand2  NAND2  high
  nor2   NOR2   low
  and2   AND2   high
  or2    OR2    low
  aoi22  AOI22  high
  oai22  OAI22  low
  xor2   XOR2   high
  xnor2  XNOR2  low
}
set spare_flop_function SDFH
set spare_flavour       L
set spare_tie_low       TIELOx1_ASAP7_75t_L
set spare_tie_high      TIEHIx1_ASAP7_75t_L

# The two cell rows of a cluster, west to east
set spare_row_high {tiehi nand2 aoi22 nand2 and2 xor2 inv}
set spare_row_low  {tielo nor2 oai22 nor2 or2 xnor2 inv buf}

# Spread: every open row within the grid reach of a cluster's centre,
# so that the cells of a cluster, which lie within 1.5 um of it, stand
# within 15 um of every functional cell. Clusters by density then add a
# tenth to the grid's count, which brings the base to about 2% of the
# placed cells.
set spare_reach_um          15.0
set spare_grid_reach_um     13.5
set spare_lattice_reach_um  13.5
set spare_sample_um         1.0
set spare_dense_share       0.10

# Clocks: clk_core everywhere, and clk_axi for the second flop of each
# cluster in the AXI block's region.
set spare_clock                 clk_core
set spare_second_clock          clk_axi
set spare_second_clock_region   north

# The clock root and the clk_axi chain stand in a column above their
# pins, which stays clear of spares.
set spare_clock_keepout_um         1.5
set spare_clock_keepout_height_um  8.0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The clk_axi chain stopped 0.8 ps past release 1.0's figure by the
# placement estimate, and the routed tree then read 12.6 ps under it,
# which the final stage cannot take back, since it only speeds the chain
# up. The estimate has read 1 to 22 ps above the routed tree (release
# 2.0), so the chain is built 20 ps past the figure, and the final stage
# swaps it back.
set clock_axi_margin_ps 20.0

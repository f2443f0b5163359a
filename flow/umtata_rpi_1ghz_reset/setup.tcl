# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the grade with edge-asserted clears
# ------------------------------------------------------------------

# Release 2.3 lays out its own netlist with release 2.1's settings and
# spare-cell base. The flops of the edge-asserted reset copies match
# the synchronizer pattern, so they stay plain flops off the chains.
source flow/umtata_rpi_1ghz_spare/setup.tcl
set block_dir [file dirname [info script]]

# ------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------

# The second stage of each edge-asserted copy drives a whole domain's
# clears and is placed toward its loads, so its first stage goes with it.
set synchronizer_pairs {
  u_core_edge_reset.first_stage* u_core_edge_reset.second_stage*
  u_axi_edge_reset.first_stage*  u_axi_edge_reset.second_stage*
}

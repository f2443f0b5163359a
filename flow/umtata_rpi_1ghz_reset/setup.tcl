# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the grade with edge-asserted clears
# ------------------------------------------------------------------

# Release 2.3 lays out its own netlist with release 2.1's settings and
# spare-cell base. The flops of the edge-asserted reset copies match
# the synchronizer pattern, so they stay plain flops off the chains.
source flow/umtata_rpi_1ghz_spare/setup.tcl
set block_dir [file dirname [info script]]

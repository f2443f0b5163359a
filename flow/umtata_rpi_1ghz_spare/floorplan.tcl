# ------------------------------------------------------------------
# floorplan.tcl
# Floorplan of the spare-cell base of the 1 GHz grade
# ------------------------------------------------------------------

source flow/umtata_rpi_1ghz/floorplan.tcl

# ------------------------------------------------------------------
# floorplan.tcl
# Floorplan of the grade with edge-asserted clears
# ------------------------------------------------------------------

source flow/umtata_rpi_1ghz_spare/floorplan.tcl

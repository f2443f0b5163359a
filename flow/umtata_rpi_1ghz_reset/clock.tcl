# ------------------------------------------------------------------
# clock.tcl
# Clock trunk and tree of the grade with edge-asserted clears
# ------------------------------------------------------------------

source flow/umtata_rpi_1ghz_spare/clock.tcl

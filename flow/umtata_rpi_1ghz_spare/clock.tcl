# ------------------------------------------------------------------
# clock.tcl
# Clock trunk and tree of the spare-cell base of the 1 GHz grade
# ------------------------------------------------------------------

source flow/umtata_rpi_1ghz/clock.tcl

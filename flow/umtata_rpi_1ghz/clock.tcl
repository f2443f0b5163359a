# ------------------------------------------------------------------
# clock.tcl
# Clock trunk and tree settings of the 1 GHz grade
# ------------------------------------------------------------------

source flow/umtata_rpi/clock.tcl

# ------------------------------------------------------------------
# clock.tcl
# Clock trees of the metal-only fix: release 2.1's
# ------------------------------------------------------------------

source flow/umtata_rpi_1ghz_spare/clock.tcl

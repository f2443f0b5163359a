# ------------------------------------------------------------------
# eco.tcl
# Engineering changes on the routed umtata_rpi
# ------------------------------------------------------------------

# Applied after routing, on the routed database. No change is open.

# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, regions and pins of the 1 GHz grade
# ------------------------------------------------------------------

source flow/umtata_rpi/floorplan.tcl

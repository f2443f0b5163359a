# ------------------------------------------------------------------
# global_place.tcl
# Stage 2_2: timing-driven global placement and scan stitching
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 2_1_scan
source flow/lib/open_stage.tcl

# The scan enable is left alone here and gets a tree by location once
# the chains are stitched.
set enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
$enable_net setDoNotTouch 1
global_placement -timing_driven -density $place_density
$enable_net setDoNotTouch 0

source flow/lib/scan_stitch.tcl
source flow/lib/scan_enable_tree.tcl

write_db $results/2_2_global_place.odb

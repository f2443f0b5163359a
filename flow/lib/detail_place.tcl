# ------------------------------------------------------------------
# detail_place.tcl
# Stage 2: legal placement, saved for sign-off and pictures
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 2_3_repair_design
source flow/lib/open_stage.tcl

source flow/lib/join_regions.tcl
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog -remove_cells [list $tap_master] $results/2_place.v

set stage 2_place
source flow/lib/report.tcl

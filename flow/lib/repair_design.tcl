# ------------------------------------------------------------------
# repair_design.tcl
# Stage 2_3: slew, load and fanout repair after placement
# ------------------------------------------------------------------

source flow/$::env(FLOW_DESIGN)/setup.tcl
set previous_stage 2_2_global_place
source flow/lib/open_stage.tcl

estimate_parasitics -placement
repair_design

write_db $results/2_3_repair_design.odb

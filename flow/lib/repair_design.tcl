# ------------------------------------------------------------------
# repair_design.tcl
# Stage 2_3: port buffers, slew and load repair
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage [expr {[info exists ::env(FLOW_PLACED_STAGE)] ? $::env(FLOW_PLACED_STAGE) : "2_2_global_place"}]
source flow/lib/open_stage.tcl

# Every port that switches gets a buffer of its own, so no port pin
# meets logic directly. Clock ports are left to the tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design

write_db $results/2_3_repair_design.odb

# ------------------------------------------------------------------
# clock_repair.tcl
# Stage 3_2: setup and hold repair behind the tree
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 3_1_clock_tree
source flow/lib/open_tree_stage.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The hold margin covers the step from estimated to extracted wires.
# The crossings between clk_core and clk_axi carry 33 ps of hold
# uncertainty in the constraints, so hold repair pads them for the
# skew between the two clock ports as well.
set setup_margin 10
set hold_margin  15

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_2_clock_repair.odb

set stage 3_2_clock_repair
source flow/lib/report.tcl

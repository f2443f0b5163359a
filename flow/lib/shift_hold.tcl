# ------------------------------------------------------------------
# shift_hold.tcl
# Stage 3_3: hold repair in scan shift mode
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set sdc_file $::env(FLOW_SCAN_SDC)
set previous_stage 3_2_clock_repair
source flow/lib/open_tree_stage.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# In shift mode clk_scan enters at both clock ports, and every port is
# timed against the mean arrival over both trees. Input ports of the
# clk_axi registers then lose the few picoseconds by which that tree
# is later than the mean. The buffers that this pass adds are kept as
# they are by the later repairs in functional mode.
set hold_margin 20
set ns [expr {[sta::unit_scale time] / 1e-9}]
puts [format "shift hold: before repair %.3f ns" [expr {[sta::worst_slack -min] * $ns}]]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "shift hold: after repair %.3f ns" [expr {[sta::worst_slack -min] * $ns}]]

# ------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db  $results/3_cts.odb
write_def $results/3_cts.def

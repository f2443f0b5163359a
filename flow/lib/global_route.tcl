# ------------------------------------------------------------------
# global_route.tcl
# Stage 4_1: global route and repair on routed estimates
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 3_cts
source flow/lib/open_tree_stage.tcl

# ------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------

# The overflow of earlier routes lay on M2 and M4 at the mouths of the
# channels under the north macro row. M2 holds a third of its tracks
# back for pin access, and the layers from M4 up give the global router
# nearly all of theirs, where the stock setting held back a quarter.
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.05

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# The router writes a congestion report only where overflow is left,
# so reports of an earlier run are removed first.
file delete $reports/4_1_congestion.rpt $reports/4_1_congestion_repaired.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/4_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set ns [expr {[sta::unit_scale time] / 1e-9}]
puts [format "global route: before repair, setup %.3f ns, hold %.3f ns" \
  [expr {[sta::worst_slack -max] * $ns}] [expr {[sta::worst_slack -min] * $ns}]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set setup_margin 5
set hold_margin  10

# The router keeps the overflow markers of a route in the database and
# writes them into the report of a later route that leaves none of its
# own. Markers of the first route are cleared here, so the report
# after repair holds only what the repaired route leaves.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  puts "global route: [$markers getMarkerCount] overflow markers of the first route cleared"
  odb::dbMarkerCategory_destroy $markers
}

# The scan enable is held at 0 by case analysis, and the timer gives a
# constant net no slew, so the enable tree would never be repaired.
# Slew and load are repaired with the case analysis lifted, to 90% of
# their limits.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/4_1_congestion_repaired.rpt
estimate_parasitics -global_routing

# Detailed routing starts only from a global route without overflow.
set over 0
if {[file exists $reports/4_1_congestion_repaired.rpt]} {
  set handle [open $reports/4_1_congestion_repaired.rpt]
  set over [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "global route: $over gcell edges over capacity after repair"
if {$over} {
  error "global route: overflow after repair"
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $results/4_1_global_route.odb
write_def $results/4_1_global_route.def
write_guides $results/4_1_global_route.guide

set stage 4_1_global_route
set parasitics -global_routing
source flow/lib/report.tcl

# ------------------------------------------------------------------
# report.tcl
# Timing, area and scan reports of a stage
# ------------------------------------------------------------------

# Stages up to placement report on placement estimates. Later ones set
# parasitics to -global_routing, or to extracted once they have read
# their own.
if {![info exists parasitics]} {
  set parasitics -placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics $parasitics
}
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

set timing $reports/$stage.timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set ns [expr {[sta::unit_scale time] / 1e-9}]
set summary [open $reports/$stage.summary.rpt w]
puts $summary [format "%-24s %s" stage $stage]
puts $summary [format "%-24s %.3f ns" setup_wns [expr {[sta::worst_slack -max] * $ns}]]
puts $summary [format "%-24s %.3f ns" setup_tns [expr {[sta::total_negative_slack -max] * $ns}]]
puts $summary [format "%-24s %.3f ns" hold_wns  [expr {[sta::worst_slack -min] * $ns}]]
puts $summary [format "%-24s %d" setup_violations [sta::endpoint_violation_count max]]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
  puts $summary [format "%-24s %8.3f ns  %s -> %s" worst_path \
    [expr {[get_property $path_end slack] * $ns}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# ------------------------------------------------------------------
# Area and utilization
# ------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]]} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  foreach {kind pattern} {scan SDFH* lockup DLL* gate ICG* tap TAPCELL*} {
    if {[string match $pattern [$master getName]]} {
      dict incr counts $kind
    }
  }
}
puts $summary [format "%-24s %.1f um2" core_area $core_area]
puts $summary [format "%-24s %.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %d" cells $cells]
dict for {kind count} $counts {
  puts $summary [format "%-24s %d" "${kind}_cells" $count]
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

set enable_net [[$block findBTerm $scan_enable] getNet]
puts $summary [format "%-24s %d" scan_enable_port_fanout [expr {[llength [$enable_net getITerms]]}]]
close $summary

puts [read [set summary [open $reports/$stage.summary.rpt]]]
close $summary

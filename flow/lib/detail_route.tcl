# ------------------------------------------------------------------
# detail_route.tcl
# Stage 4_2: detailed route and reserved track check
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 4_1_global_route
source flow/lib/open_tree_stage.tcl

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/4_2_route.drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $results/4_2_route.odb
write_def $results/4_2_route.def

# ------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------

# No signal or clock wire may run along a reserved M6 or M7 track. The
# routed DEF is read back, and every M6 run in x and M7 run in y whose
# centre line lies on a reserved track is counted. Vias and jogs that
# only cross such a track are left to the rule report.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array set reserved $reserved_tracks
set def [open $results/4_2_route.def]
set in_nets 0
set on_reserved 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets || ![regexp {(?:ROUTED|NEW)\s+(M6|M7)\s+\(\s*(\d+)\s+(\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)} \
      $line -> layer x1 y1 x2 y2]} {
    continue
  }
  lassign $reserved($layer) axis first pitch
  if {$axis eq "Y" && $y2 eq "*" && $x2 ne "*"} {
    set centre $y1
  } elseif {$axis eq "X" && $x2 eq "*" && $y2 ne "*"} {
    set centre $x1
  } else {
    continue
  }
  if {($centre - round($first * $dbu)) % round($pitch * $dbu) == 0} {
    incr on_reserved
    puts "detail route: a $layer wire runs on the reserved track at [expr {$centre / double($dbu)}] um: [string trim $line]"
  }
}
close $def
puts "detail route: $on_reserved wires on reserved tracks"
if {$on_reserved} {
  error "detail route: wires on reserved tracks"
}

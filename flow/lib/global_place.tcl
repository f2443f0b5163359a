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

# Synchronizer pairs
# A block may list two-stage synchronizers whose stages the placer pulls
# apart, each first stage toward its source and each second stage toward
# its loads. The first stage is moved beside the second, so that it has the
# whole period to settle, and the legalizer takes both from there.
if {[info exists synchronizer_pairs]} {
  foreach {first_pattern second_pattern} $synchronizer_pairs {
    set stages {}
    foreach pattern [list $first_pattern $second_pattern] {
      set matches [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
      if {[llength $matches] != 1} {
        error "synchronizer stage $pattern matches [llength $matches] instances"
      }
      lappend stages [[ord::get_db_block] findInst [lindex $matches 0]]
    }
    lassign $stages first second
    lassign [$second getLocation] second_x second_y
    $first setLocation [expr {$second_x - [[$first getMaster] getWidth]}] $second_y
    puts "synchronizer pair: [$first getName] beside [$second getName]"
  }
}

source flow/lib/scan_stitch.tcl
source flow/lib/scan_enable_tree.tcl

write_db $results/2_2_global_place.odb

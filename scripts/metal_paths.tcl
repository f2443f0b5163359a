# ------------------------------------------------------------------
# metal_paths.tcl
# Setup and hold slack at the fix's endpoints
# ------------------------------------------------------------------

# Reads a final database with its extracted wires at the slow and fast
# corners and writes the worst setup and hold slack of
# every endpoint named in PATHS_PINS. A pin that the design lacks is
# written as absent, and one on no timed path (a spare's tied input in
# release 2.1) as untimed.
source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage_corners {slow fast}
source flow/lib/read_kit.tcl
read_db $::env(PATHS_DB)
source $kit/setRC.tcl
read_spef -corner slow $::env(PATHS_SPEF)
read_spef -corner fast $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-44s %12s %12s" endpoint "setup ps" "hold ps"]
foreach name $::env(PATHS_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report [format "%-44s %12s %12s" $name absent absent]
    continue
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} {
    puts $report [format "%-44s %12s %12s" $name untimed untimed]
  } else {
    puts $report [format "%-44s %12.1f %12.1f" $name [expr {$setup * 1.0}] [expr {$hold * 1.0}]]
  }
}
close $report

# ------------------------------------------------------------------
# check_sdc.tcl
# Hand-off constraints held against the block's own
# ------------------------------------------------------------------

# One timer session times the routed block at the slow corner with
# one set of constraints and writes its figures. Run once with the
# block's constraints and once with the hand-off copy, the two must
# give the same slacks and the same constrained ports.

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_sdc: $name is not set"
  }
}
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    error "check_sdc: no readable $file"
  }
}

suppress_msg 1212
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# The hand-off copy must read without one warning.
set ::clock_tree_built 1
set log $::env(CHECK_FIGURES).log
log_begin $log
read_sdc $::env(CHECK_SDC)
log_end
set handle [open $log]
set messages [regexp -all -line {^(Warning|Error)} [read $handle]]
close $handle
set_propagated_clock [all_clocks]

set ns [expr {[sta::unit_scale time] / 1e-9}]
set figures [open $::env(CHECK_FIGURES) w]
puts $figures [format "setup %.4f" [expr {[sta::worst_slack -max] * $ns}]]
puts $figures [format "hold %.4f" [expr {[sta::worst_slack -min] * $ns}]]
foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] {
  set path [find_timing_paths -from [get_ports $port] -path_delay max]
  if {[llength $path]} {
    puts $figures [format "input %s %.4f" $port [expr {[get_property [lindex $path 0] slack] * $ns}]]
  }
}
foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] {
  set path [find_timing_paths -to [get_ports $port] -path_delay max]
  if {[llength $path]} {
    puts $figures [format "output %s %.4f" $port [expr {[get_property [lindex $path 0] slack] * $ns}]]
  }
}
puts $figures "messages $messages"
close $figures
puts "check_sdc: figures of $::env(CHECK_SDC) in $::env(CHECK_FIGURES)"

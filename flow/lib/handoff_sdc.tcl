# ------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode, written out for the chip
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set views $::env(HANDOFF_DIR)
set mode  $::env(HANDOFF_MODE)

# The timer of sign-off reads the routed netlist and its SPEF, so that
# it picks the reference registers as sign-off does.
suppress_msg 1212
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------
# Constraints with the port references resolved
# ------------------------------------------------------------------

# The block's constraints take the reference register of each port
# budget from the built tree through a helper script. The chip reads
# the written form, which names those registers' clock pins and needs
# no helper. The reference is chosen at the slow corner, where setup
# is signed off.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $views/sdc
write_sdc -no_timestamp $views/sdc/$design.$mode.sdc.partial
set written [open $views/sdc/$design.$mode.sdc.partial]
set text [read $written]
close $written
if {[regexp {source |at_mean_arrival|mean_clock_arrival} $text]} {
  error "handoff sdc: the written constraints still call the helper"
}
set handle [open $views/sdc/$design.$mode.sdc w]
puts $handle "# $design.$mode.sdc: constraints of the $mode mode, written by flow/lib/handoff_sdc.tcl"
puts $handle "# from constraints/$design.$mode.sdc, whose comments give the reason of each exception"
puts -nonewline $handle $text
close $handle
file delete $views/sdc/$design.$mode.sdc.partial
puts "handoff sdc: $mode written, [llength [split $text \n]] lines"

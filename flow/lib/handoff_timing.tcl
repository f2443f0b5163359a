# ------------------------------------------------------------------
# handoff_timing.tcl
# Liberty timing view of the block at one corner
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
set views  $::env(HANDOFF_DIR)
set work   $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# ------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, a timing model takes the slow clock-to-output at every
# corner. The SRAM has one typical view, read at every corner.
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  error "handoff timing: unknown corner '$corner'"
}
suppress_message STA 1212
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}

read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------
# Constraints and wires
# ------------------------------------------------------------------

# The constraints are read without their input driving cells, which a
# timing model would count into every arc from an input. The SPEF is
# read first, so that the port reference pins come from the routed
# tree, and again behind the constraints, because the timer prices a
# load set after the parasitics wrongly until they are read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

# The router's timer takes the inputs of a gate that are tied to one
# net (A2 and A3 of most AO32 cells) as switching together, up to 17 ps
# faster for hold and 6 ps slower for setup than the kit's tables. The
# sign-off timer reads the tables alone, and so must the model. The
# timer's own setting that times such inputs one by one is in tools/.
set settings $::env(HANDOFF_TIMER_SETTINGS)
if {![file readable $settings]} {
  error "handoff timing: no readable timer settings '$settings'"
}
source $settings

set model $views/$design.$corner.lib
set raw   $work/$design.$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw
report_worst_slack -max
report_worst_slack -min

# The writer's own first line names the tool and its build. It gives
# way to the script's name, so that a committed copy of the model stays
# equal to a fresh one after a tool update.
set handle [open $raw]
set text [read $handle]
close $handle
if {[regexp {^/\*[^\n]*\*/\n} $text first]} {
  set text [string range $text [string length $first] end]
}
set handle [open $model w]
puts -nonewline $handle "/* $design.$corner.lib: $corner timing model written by flow/lib/handoff_timing.tcl, renewed in views/ by make views-update */\n$text"
close $handle
file delete $raw

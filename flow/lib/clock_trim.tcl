# ------------------------------------------------------------------
# clock_trim.tcl
# Stage 5_1: clk_axi insertion trimmed on extracted wires
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl

# Only a grade that keeps another release's clk_axi insertion is
# trimmed. Any other block leaves its final database as it is.
if {![info exists clock_axi_target_ps]} {
  puts "clock trim: no clk_axi target, the final database stays as written"
  exit
}
set_thread_count $threads

# ------------------------------------------------------------------
# Final database at the slow corner
# ------------------------------------------------------------------

# One corner is loaded, so that every arrival is the slow corner's.
suppress_message STA 1212
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# ------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------

# The clock tree stage ended the clk_axi delay chain at the first
# buffer past the target by its estimate of the wires, which read up
# to 22 ps off the routed tree. Here the chain's buffers take their LVT
# twin one at a time from the port, for as long as each brings the mean
# insertion at the clk_axi registers nearer the target. The twin has
# the same footprint and pins, so no wire changes and the SPEF stands.
proc axi_insertion {} {
  set ps [expr {[sta::unit_scale time] / 1e-12}]
  set values {}
  foreach pin [all_registers -clock [get_clocks clk_axi] -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      lappend values [expr {($early + $late) / 2.0 * $ps}]
    }
  }
  if {![llength $values]} {
    error "clock trim: no clk_axi register has a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set block [ord::get_db_block]
set fast_master [[ord::get_db] findMaster $axi_fast_buffer]
set insertion [axi_insertion]
puts [format "clock trim: clk_axi mean insertion %.1f ps, target %.1f ps" $insertion $clock_axi_target_ps]

set swapped 0
for {set index 0} {[set inst [$block findInst clk_axi_delay_${index}_buffer]] ne "NULL"} {incr index} {
  set slow_master [$inst getMaster]
  $inst setDoNotTouch 0
  $inst swapMaster $fast_master
  set next [axi_insertion]
  if {abs($next - $clock_axi_target_ps) >= abs($insertion - $clock_axi_target_ps)} {
    $inst swapMaster $slow_master
    $inst setDoNotTouch 1
    break
  }
  $inst setDoNotTouch 1
  set insertion $next
  incr swapped
  puts [format "clock trim: %s on %s, clk_axi mean insertion %.1f ps" [$inst getName] $axi_fast_buffer $insertion]
}
puts [format "clock trim: %d chain buffers on %s, clk_axi mean insertion %.1f ps" $swapped $axi_fast_buffer $insertion]

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

if {$swapped} {
  write_db  $results/final.odb
  write_def $results/final.def
  write_verilog -remove_cells [list $tap_master FILLER*] $results/final.v
}

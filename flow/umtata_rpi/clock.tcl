# ------------------------------------------------------------------
# clock.tcl
# Clock trunk and tree settings of umtata_rpi
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set clock_roots        {clk_core clk_axi}
set trunk_clock        clk_core
set trunk_buffer       BUFx12_ASAP7_75t_R
set trunk_depth        3
set clock_buffers      {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_leaf_fanout  24
set clock_max_skew     40
set macro_clock_pin    clk

# A grade may set any of these in its setup file.
if {[info exists clock_settings]} {
  dict for {name value} $clock_settings {
    set $name $value
  }
}

# ------------------------------------------------------------------
# SRAM clocks off the tree
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off
# now and hung on the register tree once it stands.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  lappend detached [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# ------------------------------------------------------------------
# Trunk of clk_core
# ------------------------------------------------------------------

# clk_core enters at the channel beside pool bank P0, in the middle of
# the south edge. A root buffer stands at the pin, and the trunk then
# splits the sinks in halves, across the longer side of their box,
# three times. A buffer at the weighted centre of each part drives its
# two halves, and each of the eight last ones is a tap that the tree
# builder grows leaf clusters under. A clock gate weighs as much as
# the registers behind it, so the pool's gated flop arrays do not all
# land on one tap.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set gated [[$inst findITerm GCLK] getNet]
  return [expr {$gated eq "NULL" ? 1 : max(1, [llength [$gated getITerms]] - 1)}]
}

proc split_sinks {sinks} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted { lindex $sink 3 }]]
  set sum 0
  set cut 0
  foreach sink $sorted {
    incr sum [lindex $sink 3]
    incr cut
    if {2 * $sum >= $total} {
      break
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc weighted_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    incr total $weight
  }
  return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

# A buffer and its output net share a name, the buffer with a suffix,
# since a netlist cannot give both the same one.
proc place_trunk_buffer {name input location} {
  global block trunk_master trunk_instances
  set buffer [odb::dbInst_create $block $trunk_master "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend trunk_instances "${name}_buffer"
  return $output
}

proc build_trunk {net sinks level index} {
  global trunk_depth tap_nets
  set name "clk_core_trunk_${level}_$index"
  set output [place_trunk_buffer $name $net [weighted_centre $sinks]]
  if {$level == $trunk_depth} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    lappend tap_nets $name
    return
  }
  lassign [split_sinks $sinks] first second
  build_trunk $output $first  [expr {$level + 1}] [expr {2 * $index}]
  build_trunk $output $second [expr {$level + 1}] [expr {2 * $index + 1}]
}

set trunk_instances {}
set tap_nets        {}
set root_net [[$block findBTerm $trunk_clock] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [sink_weight $iterm]]
}

# The root buffer stands one row inside the core, above the pin.
set pin_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + round(0.27 * $dbu)}]]
set trunk_net [place_trunk_buffer clk_core_trunk_root $root_net $root_location]
build_trunk $trunk_net $sinks 0 0

puts "clock trunk: [llength $trunk_instances] buffers, [llength $tap_nets] taps over [llength $sinks] sinks"

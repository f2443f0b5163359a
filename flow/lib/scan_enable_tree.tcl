# ------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree for the scan enable by location
# ------------------------------------------------------------------

# Loads are split in halves across the longer side of their bounding
# box until each group has at most the fanout limit. A buffer at the
# centre of each group drives it, and the buffers are grouped again
# until the port drives no more than the limit itself. Slew repair
# alone would string the loads along one chain of buffers.
set enable_fanout 24
set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lindex $load 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads [list $iterm [pin_location $iterm]]
}

set level 0
while {[llength $loads] > $enable_fanout} {
  set next {}
  set index 0
  foreach group [split_loads $loads $enable_fanout] {
    set name "${scan_enable}_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $enable_buffer "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm location
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $location 0]}]
      set sum_y [expr {$sum_y + [lindex $location 1]}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] [list $x $y]]
    incr index
  }
  puts "scan enable tree: level $level has $index buffers"
  set loads $next
  incr level
}
global_connect

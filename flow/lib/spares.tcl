# ------------------------------------------------------------------
# spares.tcl
# Stage 2_2_spares: spare-cell clusters after global placement
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 2_2_global_place
source flow/lib/open_stage.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Spare masters
# ------------------------------------------------------------------

# Each gate kind takes the drive strength that the block uses most for
# that function, on the LVT twin, since a fix made in metal can change
# neither the size nor the threshold voltage of the cell that it uses.
proc is_dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set master_use [dict create]
foreach inst [$block getInsts] {
  dict incr master_use [[$inst getMaster] getName]
}

proc spare_master {function} {
  global master_use spare_flavour
  set drives [dict create]
  dict for {name count} $master_use {
    if {[regexp "^${function}x(\[0-9\]+f?)_ASAP7_75t_\[A-Z\]+\$" $name -> drive] && ![is_dont_use $name]} {
      dict incr drives $drive $count
    }
  }
  if {![dict size $drives]} {
    error "spares: the block uses no $function cell to take the drive strength from"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $drives] 0]
  set name "${function}x${best}_ASAP7_75t_$spare_flavour"
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [is_dont_use $name]} {
    error "spares: no usable master $name"
  }
  return $master
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set kind_master [dict create]
foreach {kind function tie} $spare_gates {
  dict set kind_master $kind [spare_master $function]
}
dict set kind_master flop  [spare_master $spare_flop_function]
dict set kind_master tielo [[ord::get_db] findMaster $spare_tie_low]
dict set kind_master tiehi [[ord::get_db] findMaster $spare_tie_high]
dict for {kind master} $kind_master {
  if {$master eq "NULL"} {
    error "spares: no master for $kind"
  }
  puts "spares: $kind is [$master getName]"
}

# ------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------

# The gates and ties stand in two abutting rows, each qualifying cell
# (five or more signal pins) with one free site on each side and never
# at a row end, so that padding holds whatever lands beside the
# cluster. The two flops go one row above and one below, free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_layout {kinds} {
  global kind_master site_width
  set offsets {}
  set x 0
  foreach kind $kinds {
    set master [dict get $kind_master $kind]
    set padded [expr {[signal_pin_count $master] >= 5}]
    if {$padded} {
      incr x $site_width
    }
    lappend offsets [list $kind $x]
    incr x [$master getWidth]
    if {$padded} {
      incr x $site_width
    }
  }
  return [list $offsets $x]
}

lassign [row_layout $spare_row_high] high_offsets high_width
lassign [row_layout $spare_row_low]  low_offsets  low_width
set cluster_width [expr {max($high_width, $low_width)}]
set flop_width    [[dict get $kind_master flop] getWidth]

# ------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------

# Rows are cut around the macros. Fixed cells (taps) and hard
# blockages are kept out, and so are the columns above the clock pins,
# where the clock root and the clk_axi chain are placed later.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  global obstacles row_ys row_height
  foreach y $row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      dict lappend obstacles $y [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set keepout [expr {round($spare_clock_keepout_um * $dbu)}]
foreach port $scan_clocks {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  add_obstacle [expr {[$box xMin] - $keepout}] [$core yMin] [expr {[$box xMax] + $keepout}] \
    [expr {[$core yMin] + round($spare_clock_keepout_height_um * $dbu)}]
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# The placement regions, then the band between the macro rows, and
# the channels and strips beside the macros, by location.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_lly [$core yMin]
set band_ury [$core yMax]
foreach box $macro_boxes {
  if {[$box yMax] < $core_mid_y} {
    set band_lly [expr {max($band_lly, [$box yMax])}]
  } else {
    set band_ury [expr {min($band_ury, [$box yMin])}]
  }
}

proc region_of {x y} {
  global block band_lly band_ury
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$region getName]
      }
    }
  }
  if {$y >= $band_lly && $y < $band_ury} {
    return band
  }
  return channels
}

# A cluster stands wholly inside one region or wholly outside all of
# them, so that the legalizer can keep its flops beside its gates.
proc box_region {x0 y0 x1 y1} {
  global block
  set inside ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set overlap [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
      set within  [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]}]
      if {$within} {
        set inside $region
      } elseif {$overlap} {
        return INVALID
      }
    }
  }
  return [expr {$inside eq "" ? "NULL" : $inside}]
}

# ------------------------------------------------------------------
# Open-row samples and functional cells
# ------------------------------------------------------------------

# Every fourth row is sampled each micron along its length.
set samples {}
set step [expr {round($spare_sample_um * $dbu)}]
set index 0
foreach y $row_ys {
  if {$index % 4 == 0} {
    foreach span [dict get $row_spans $y] {
      lassign $span x0 x1
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
      }
    }
  }
  incr index
}

set cell_points {}
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [centre $inst] x y
  lappend cell_points [list $x $y]
  dict incr region_cells [region_of $x $y]
}
set placed_cells [llength $cell_points]
puts "spares: [llength $samples] open-row samples, $placed_cells placed cells"

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# A cluster takes two stacked rows with free, site-aligned room for
# both cell rows, nearest its target, with a free row above and below
# for its flops.
proc span_at {y x0 x1} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return ""
  }
  foreach span [dict get $row_spans $y] {
    lassign $span sx0 sx1 orient
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      return $span
    }
  }
  return ""
}

proc is_free {y x0 x1} {
  global obstacles
  if {[span_at $y $x0 $x1] eq ""} {
    return 0
  }
  if {[dict exists $obstacles $y]} {
    foreach interval [dict get $obstacles $y] {
      lassign $interval ox0 ox1
      if {$x0 < $ox1 && $x1 > $ox0} {
        return 0
      }
    }
  }
  return 1
}

proc find_place {tx ty} {
  global row_ys row_height site_width cluster_width flop_width
  set tx [expr {round($tx)}]
  set ty [expr {round($ty)}]
  set candidates {}
  foreach y $row_ys {
    if {abs($y - $ty) > 40 * $row_height} {
      continue
    }
    for {set k -120} {$k <= 120} {incr k} {
      lappend candidates [list [expr {$tx - $cluster_width / 2 + $k * $site_width}] $y]
    }
  }
  set candidates [lsort -real -index 2 [lmap candidate $candidates {
    lassign $candidate x y
    list $x $y [expr {hypot($x + $cluster_width / 2 - $tx, $y + $row_height - $ty)}]
  }]]
  foreach candidate $candidates {
    lassign $candidate x y
    set span [span_at $y $x [expr {$x + $cluster_width}]]
    if {$span eq ""} {
      continue
    }
    # Site alignment within the row
    set origin [lindex $span 0]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set x1 [expr {$x + $cluster_width}]
    set below [expr {$y - $row_height}]
    set upper [expr {$y + $row_height}]
    set above [expr {$y + 2 * $row_height}]
    if {![is_free $y $x $x1] || ![is_free $upper $x $x1]} {
      continue
    }
    if {![is_free $below $x [expr {$x + $flop_width}]] || ![is_free $above $x [expr {$x + $flop_width}]]} {
      continue
    }
    set region [box_region $x $below $x1 [expr {$above + $row_height}]]
    if {$region eq "INVALID"} {
      continue
    }
    return [list $x $y $region]
  }
  return ""
}

# A place once taken is kept out for later clusters, and the cluster
# is known by the centre of its two cell rows.
set clusters {}
proc take_place {tx ty origin} {
  global clusters cluster_width row_height
  set place [find_place $tx $ty]
  if {$place eq ""} {
    error "spares: no room for a cluster near ([um $tx], [um $ty])"
  }
  lassign $place x y region
  foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}] [expr {$y + 2 * $row_height}]] {
    add_obstacle $x $row_y [expr {$x + $cluster_width}] [expr {$row_y + 1}]
  }
  lappend clusters [list [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}] $x $y $region $origin]
}

# ------------------------------------------------------------------
# Grid clusters
# ------------------------------------------------------------------

# A triangular grid with a spacing of the grid reach times the root of
# three puts every point of the plane within the grid reach of a grid
# point. Its first row lies half a reach inside the core, and its
# points run half a spacing past each edge. Each point moves to the
# nearest legal place near the nearest open-row sample, and a point
# with no sample within half a spacing lies over a macro and is
# dropped. Samples left beyond the grid reach, at the channel ends and
# beside the macros, then get clusters of their own, each placed where
# it reaches the most of them.
set reach   [expr {$spare_grid_reach_um * $dbu}]
set pitch_x [expr {$spare_lattice_reach_um * $dbu * sqrt(3.0)}]
set pitch_y [expr {1.5 * $spare_lattice_reach_um * $dbu}]

proc nearest_sample {x y limit} {
  global samples
  set best ""
  set best_distance $limit
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

set row 0
for {set y [expr {[$core yMin] + $pitch_y / 3}]} {$y < [$core yMax] + $pitch_y / 3} {set y [expr {$y + $pitch_y}]} {
  set shift [expr {$row % 2 ? $pitch_x / 2 : 0}]
  for {set x [expr {[$core xMin] + $shift}]} {$x < [$core xMax] + $pitch_x / 2} {set x [expr {$x + $pitch_x}]} {
    set sample [nearest_sample $x $y [expr {$pitch_x / 2}]]
    if {$sample ne ""} {
      take_place {*}$sample grid
    }
  }
  incr row
}
set grid_points [llength $clusters]

proc uncovered_samples {} {
  global samples clusters reach
  set left {}
  foreach sample $samples {
    lassign $sample sx sy
    set covered 0
    foreach cluster $clusters {
      if {hypot([lindex $cluster 0] - $sx, [lindex $cluster 1] - $sy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

set left [uncovered_samples]
set unplaceable [dict create]
while {[llength $left]} {
  set best ""
  set best_count 0
  foreach candidate $left {
    if {[dict exists $unplaceable $candidate]} {
      continue
    }
    lassign $candidate cx cy
    set count 0
    foreach sample $left {
      if {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    break
  }
  if {[find_place {*}$best] eq ""} {
    dict set unplaceable $best 1
    continue
  }
  take_place {*}$best fill
  set left [uncovered_samples]
}
if {[llength $left]} {
  puts "spares: [llength $left] open-row samples left beyond the grid reach, with no room for a cluster near them"
  foreach sample $left {
    puts [format "spares: sample at (%.2f, %.2f) um left beyond the grid reach" [um [lindex $sample 0]] [um [lindex $sample 1]]]
  }
}
set fill_points [expr {[llength $clusters] - $grid_points}]
puts "spares: $grid_points grid clusters, $fill_points more for samples beyond [format %.1f $spare_grid_reach_um] um"

# ------------------------------------------------------------------
# Clusters where the logic is dense
# ------------------------------------------------------------------

# The rest of the share goes to the regions in proportion to their
# placed cells. Each extra cluster goes to the sample of its region
# with the most placed cells within the grid reach for each cluster
# already there, and no nearer than a third of the reach to another.
set bin [expr {round(2.0 * $dbu)}]
set density [dict create]
foreach point $cell_points {
  dict incr density [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]]
}

proc cells_near {x y} {
  global density bin reach
  set span [expr {int(ceil($reach / $bin))}]
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set count 0
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {hypot(($i - $bx) * $bin, ($j - $by) * $bin) <= $reach && [dict exists $density [list $i $j]]} {
        incr count [dict get $density [list $i $j]]
      }
    }
  }
  return $count
}

set extra [expr {round($spare_dense_share * [llength $clusters])}]
set shares {}
set assigned 0
dict for {name count} $region_cells {
  set exact [expr {double($extra) * $count / $placed_cells}]
  lappend shares [list $name [expr {int($exact)}] [expr {$exact - int($exact)}]]
  incr assigned [expr {int($exact)}]
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set i 0} {$assigned < $extra} {incr i} {
  lset shares $i 1 [expr {[lindex $shares $i 1] + 1}]
  incr assigned
}

foreach share $shares {
  lassign $share name count
  set candidates {}
  set index 0
  foreach sample $samples {
    if {[incr index] % 3 == 0 && [region_of {*}$sample] eq $name} {
      lappend candidates [list {*}$sample [cells_near {*}$sample]]
    }
  }
  for {set n 0} {$n < $count} {incr n} {
    set best ""
    set best_score -1
    foreach candidate $candidates {
      lassign $candidate cx cy cells
      set near 0
      set clear 1
      foreach cluster $clusters {
        set distance [expr {hypot([lindex $cluster 0] - $cx, [lindex $cluster 1] - $cy)}]
        if {$distance < $reach / 3} {
          set clear 0
          break
        }
        if {$distance <= $reach} {
          incr near
        }
      }
      set score [expr {double($cells) / (1 + $near)}]
      if {$clear && $score > $best_score} {
        set best [list $cx $cy]
        set best_score $score
      }
    }
    if {$best ne ""} {
      take_place {*}$best dense
    }
  }
  puts "spares: region $name, [dict get $region_cells $name] placed cells, $count clusters by density"
}

# ------------------------------------------------------------------
# Clocks of the spare flops
# ------------------------------------------------------------------

# Registers are traced to their clock port through buffers, inverters
# and clock gates. Every cluster has a clk_core flop. Its second flop
# is on clk_axi where the cluster stands in the region of the AXI
# block, or where it is the nearest cluster to a clk_axi register that
# no clk_axi spare flop reaches.
proc clock_of {net} {
  global clock_cache
  if {[info exists clock_cache($net)]} {
    return $clock_cache($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set name [[$driver getMaster] getName]
      if {[string match ICG* $name]} {
        set port [clock_of [[$driver findITerm CLK] getNet]]
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        set port [clock_of [[$driver findITerm A] getNet]]
      }
    }
  }
  set clock_cache($net) $port
  return $port
}

set axi_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      if {[clock_of [$iterm getNet]] eq $spare_second_clock} {
        lappend axi_registers [centre $inst]
      }
    }
  }
}

set clocks {}
foreach cluster $clusters {
  lassign $cluster x y
  lappend clocks [expr {[region_of $x $y] eq $spare_second_clock_region ? $spare_second_clock : $spare_clock}]
}
foreach point $axi_registers {
  lassign $point rx ry
  set nearest -1
  set nearest_distance 0
  set reached 0
  set index 0
  foreach cluster $clusters clock $clocks {
    set distance [expr {hypot([lindex $cluster 0] - $rx, [lindex $cluster 1] - $ry)}]
    if {$clock eq $spare_second_clock && $distance <= $reach} {
      set reached 1
    }
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {!$reached} {
    lset clocks $nearest $spare_second_clock
  }
}
puts "spares: [llength $axi_registers] $spare_second_clock registers"

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

proc make_cell {name kind x y orient region status} {
  global block kind_master
  set inst [odb::dbInst_create $block [dict get $kind_master $kind] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  return $inst
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

set spare_insts {}
set spare_nets {}
set index 0
foreach cluster $clusters clock $clocks {
  lassign $cluster cx cy x y region origin
  set prefix [format "spare_%03d" $index]
  set low_net  [odb::dbNet_create $block "${prefix}_low"]
  set high_net [odb::dbNet_create $block "${prefix}_high"]
  lappend spare_nets "${prefix}_low" "${prefix}_high"

  set seen   [dict create]
  set tie_of [dict create]
  foreach {kind function tie} $spare_gates {
    dict set tie_of $kind $tie
  }
  foreach {row_y offsets} [list $y $high_offsets [expr {$y + $row_height}] $low_offsets] {
    set orient [lindex [span_at $row_y $x [expr {$x + $cluster_width}]] 2]
    foreach entry $offsets {
      lassign $entry kind offset
      set number [expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
      dict set seen $kind [expr {$number + 1}]
      set inst [make_cell "${prefix}_${kind}_$number" $kind [expr {$x + $offset}] $row_y \
        $orient $region FIRM]
      switch $kind {
        tielo   { [$inst findITerm L] connect $low_net }
        tiehi   { [$inst findITerm H] connect $high_net }
        default { tie_inputs $inst [expr {[dict get $tie_of $kind] eq "high" ? $high_net : $low_net}] }
      }
      $inst setDoNotTouch 1
      lappend spare_insts $inst
    }
  }

  # The flops hold 0 in both modes, off the chains, on the clock net
  # that the tree builder grows the leaf of their place from.
  foreach flop_y [list [expr {$y - $row_height}] [expr {$y + 2 * $row_height}]] flop_clock [list $spare_clock $clock] \
      number {0 1} {
    set orient [lindex [span_at $flop_y $x [expr {$x + $flop_width}]] 2]
    set inst [make_cell "${prefix}_flop_$number" flop $x $flop_y $orient $region PLACED]
    tie_inputs $inst $low_net
    [$inst findITerm CLK] connect [[$block findBTerm $flop_clock] getNet]
    lappend spare_insts $inst
  }

  puts [format "spares: %s (%s) at (%.2f, %.2f) um in %s, flops on %s and %s" $prefix $origin \
    [um $x] [um $y] [region_of $x $y] $spare_clock $clock]
  incr index
}

foreach name $spare_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_connect

puts [format "spares: %d clusters, %d cells, %.2f%% of %d placed cells" $index [llength $spare_insts] \
  [expr {100.0 * [llength $spare_insts] / $placed_cells}] $placed_cells]

write_db $results/2_2_spares.odb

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
# Trunk nets on lower metal
# ------------------------------------------------------------------

# A trunk net runs from the clock root to the last buffer above the
# leaf clusters, so every load on it is a buffer or inverter. Where its
# buffers stand close, the router may join them on M1 to M3 instead of
# climbing to the trunk layers (release 2.0: two buffers 1.6 um and 1.9
# um apart, three routing cells). Such a net is found here by its wire
# below M6 beyond one stub length a pin. Its loads move 80 sites away
# from the driver, every other cell is held in place while they are
# legalized, and the touched nets are routed again. The stage fails if
# any cell but the moved loads changed place, since its wires would be
# left as they were. A layout without such a net is left exactly as
# routed.
proc is_repeater_master {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT   { incr inputs }
      OUTPUT  { incr outputs }
      default { return 0 }
    }
  }
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
}

proc lower_metal {net low} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set layer NULL
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last] && [$layer getRoutingLevel] < $low} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [$decoder getLayer]
    }
  }
  return $length
}

proc low_trunk_nets {} {
  global trunk_layers
  regexp {^M([0-9])-} $trunk_layers -> low
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set pins 0
    set trunk 1
    foreach iterm [$net getITerms] {
      incr pins
      if {[$iterm isInputSignal]} {
        incr loads
        if {![is_repeater_master [[$iterm getInst] getMaster]]} {
          set trunk 0
          break
        }
      }
    }
    if {$trunk && $loads && [lower_metal $net $low] > $pins * $dbu} {
      lappend found $net
    }
  }
  return $found
}

set low_nets [low_trunk_nets]
puts "detail route: [llength $low_nets] trunk nets with wire below the trunk layers"
if {[llength $low_nets]} {
  set block [ord::get_db_block]
  set step [expr {80 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  global_route -start_incremental
  set touched [dict create]
  set moved [dict create]
  foreach net $low_nets {
    set driver_x 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_x [[[$iterm getInst] getBBox] xMin]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] old_x old_y
      set x [expr {$old_x >= $driver_x ? $old_x + $step : $old_x - $step}]
      $inst setLocation $x $old_y
      dict set moved $inst 1
      puts [format "detail route: %s load %s moved by %.3f um" [$net getName] [$inst getName] \
        [expr {($x - $old_x) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
          dict set touched [$pin getNet] 1
        }
      }
    }
  }

  # Every other placed cell is locked while the loads are legalized,
  # and every cell but the loads must end where it stood.
  set before {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moved $inst]} {
      continue
    }
    lappend before [list $inst {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set shifted {}
  foreach entry $before {
    lassign $entry inst x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend shifted [$inst getName]
    }
  }
  if {[llength $shifted]} {
    error "detail route: [llength $shifted] cells besides the moved loads changed place, first [lindex $shifted 0]"
  }
  puts "detail route: [dict size $moved] loads legalized, [llength $locked] other cells held in place"
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/4_2_route.drc.rpt -droute_end_iter 64 -verbose 1
  set low_nets [low_trunk_nets]
  puts "detail route: [llength $low_nets] trunk nets with wire below the trunk layers after the moves"
}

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

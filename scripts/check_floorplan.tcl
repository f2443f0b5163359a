# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held against a layout DEF
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

set utilization_range  {50.0 54.0}
set aspect_target      1.8
set aspect_tolerance   0.03
set channel_minimum    10.0
set halo_minimum       1.0
set macro_count        10
set macro_orients      {R0 MY}
set chain_count        8
set chain_spread       1
set signal_top_layer   7
set clock_pin_spread   0.10
set edge_of_prefix     {gw_ west tr_ east md_ east axi_ north clk_ south rst_ south scan_ south}
set spare_kinds        {flop SDFH inv INV buf BUF nand2 NAND2 nor2 NOR2 and2 AND2 or2 OR2 aoi22 AOI22
                        oai22 OAI22 xor2 XOR2 xnor2 XNOR2 tielo TIELO tiehi TIEHI}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  error "check_floorplan: no readable DEF in CHECK_DEF"
}
set def  $::env(CHECK_DEF)
set kit  [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl
set rules_file $kit/rules.tcl
if {![file readable $rules_file]} {
  error "check_floorplan: no rules file $rules_file"
}
set used_file [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
if {$used_file ne "" && ![file readable $used_file]} {
  error "check_floorplan: no readable list of used spares $used_file"
}

suppress_message ODB 227
suppress_message ODB 394
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[$inst isPlaced]} {
    incr placed
  }
}
set stitched 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
set is_placed [expr {$placed == [llength $cells] && [llength $cells] > 0}]
puts "check_floorplan: $def, [llength $cells] cells ([expr {$is_placed ? "placed" : "floorplan"}]), [llength $macros] macros"

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$is_placed} {
  puts [format "NOTE  %-22s %.1f %% after scan, taps excluded" placed_utilization $utilization]
} else {
  lassign $utilization_range low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] start_utilization \
    [format "%.1f %% (%.1f to %.1f)" $utilization $low $high]
}

set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] aspect_ratio \
  [format "%.3f, core %.2f x %.2f um" $aspect $core_width $core_height]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

verdict [expr {[llength $macros] == $macro_count}] macro_count "[llength $macros]"

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orients || ![$inst isFixed]} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $bad] == 0}] macro_orientation [expr {[llength $bad] ? [join $bad ", "] : "all fixed in $macro_orients"}]

set bad {}
set south 0
set north 0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {abs($y0 - $core_y0) < 0.001} {
    incr south
  } elseif {abs($y1 - $core_y1) < 0.001} {
    incr north
  } else {
    lappend bad [$inst getName]
  }
  if {$x0 < $core_x0 || $x1 > $core_x1} {
    lappend bad "[$inst getName] outside the core"
  }
}
verdict [expr {[llength $bad] == 0 && $south == $north}] macro_rows \
  [expr {[llength $bad] ? [join $bad ", "] : "$south on the south edge, $north on the north edge"}]

# The pin edge is found from the master's signal pins and the
# instance's orientation. The channel in front of it, over the
# macro's height, must be free of other macros and inside the core.
set bad {}
set narrowest 1e9
foreach inst $macros {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set west_in_master [expr {$sum / $count < [$master getWidth] / 2.0}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set pins_west [expr {$west_in_master != $mirrored}]
  lassign [box_of $inst] x0 y0 x1 y1
  set gap 1e9
  if {$pins_west} {
    set gap [expr {$x0 - $core_x0}]
  } else {
    set gap [expr {$core_x1 - $x1}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$pins_west && $ox1 <= $x0} {
      set gap [expr {min($gap, $x0 - $ox1)}]
    } elseif {!$pins_west && $ox0 >= $x1} {
      set gap [expr {min($gap, $ox0 - $x1)}]
    }
  }
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_minimum} {
    lappend bad [format "%s %.2f um" [$inst getName] $gap]
  }
}
verdict [expr {[llength $bad] == 0}] macro_channels \
  [expr {[llength $bad] ? [join $bad ", "] : [format "narrowest %.2f um (at least %.1f)" $narrowest $channel_minimum]}]

# No row, and so no cell, may come within the halo of a macro.
set bad {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_minimum}] [expr {$y0 - $halo_minimum}] \
                    [expr {$x1 + $halo_minimum}] [expr {$y1 + $halo_minimum}]]
  foreach row [$block getRows] {
    if {[overlaps [box_of $row] $keepout]} {
      lappend bad "[$inst getName] row [$row getName]"
      break
    }
  }
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [box_of $cell] $keepout]} {
      lappend bad "[$inst getName] cell [$cell getName]"
      break
    }
  }
}
verdict [expr {[llength $bad] == 0}] macro_keepouts \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "no row or cell within $halo_minimum um"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

lassign $die_box die_x0 die_y0 die_x1 die_y1
set bad_side {}
set bad_layer {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && [[$box getTechLayer] getName] ne "M9"} {
        lappend bad_layer "$name on [[$box getTechLayer] getName]"
      }
      if {!$supply && $level > $signal_top_layer} {
        lappend bad_layer "$name on [[$box getTechLayer] getName]"
      }
      set cx [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2}]
      set cy [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
      set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {$supply} {
    continue
  }

  # A pin is on the edge that its shape touches. The clock pins reach
  # in across the core margin, so their centres lie inside the die.
  lassign $edges pin_x0 pin_y0 pin_x1 pin_y1
  set side {}
  if {abs($pin_x0 - $die_x0) < 0.01} { set side west }
  if {abs($pin_x1 - $die_x1) < 0.01} { set side east }
  if {abs($pin_y0 - $die_y0) < 0.01} { set side south }
  if {abs($pin_y1 - $die_y1) < 0.01} { set side north }
  set wanted {}
  foreach {prefix edge} $edge_of_prefix {
    if {[string match $prefix* $name]} {
      set wanted $edge
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend bad_side "$name on '$side', wanted '$wanted'"
  }
  dict set positions $name [expr {$side in {west east} ? $cy : $cx}]
}
verdict [expr {[llength $bad_side] == 0}] pin_sides \
  [expr {[llength $bad_side] ? [join [lrange $bad_side 0 4] ", "] : "[dict size $positions] signal pins on their interface edges"}]
verdict [expr {[llength $bad_layer] == 0}] pin_layers \
  [expr {[llength $bad_layer] ? [join [lrange $bad_layer 0 4] ", "] : "signal pins up to M$signal_top_layer, supply pins on M9"}]

# Buses run in bit order, and each valid and ready pin lies next to
# its data bus.
set bad {}
set buses [dict create]
dict for {name position} $positions {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $position]
  }
}
dict for {bus bits} $buses {
  set bits [lsort -integer -index 0 $bits]
  set step 0.0
  for {set i 1} {$i < [llength $bits]} {incr i} {
    set delta [expr {[lindex $bits $i 1] - [lindex $bits [expr {$i - 1}] 1]}]
    if {$delta <= 0} {
      lappend bad "$bus out of order at bit [lindex $bits $i 0]"
      break
    }
    set step [expr {max($step, $delta)}]
  }
  set data_bus [regsub {_data$} $bus {}]
  if {$data_bus ne $bus} {
    set low  [lindex $bits 0 1]
    set high [lindex $bits end 1]
    foreach handshake {valid ready} {
      set pin ${data_bus}_$handshake
      if {![dict exists $positions $pin]} {
        lappend bad "no $pin"
        continue
      }
      set position [dict get $positions $pin]
      set distance [expr {max($low - $position, $position - $high, 0)}]
      if {$distance > 3 * $step} {
        lappend bad [format "%s %.2f um from %s" $pin $distance $bus]
      }
    }
  }
}
verdict [expr {[llength $bad] == 0}] pin_order \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "[dict size $buses] buses in bit order, handshakes beside their data"}]

set die_middle [expr {($die_x0 + $die_x1) / 2}]
set clock_offset [expr {abs([dict get $positions clk_core] - $die_middle) / ($die_x1 - $die_x0)}]
verdict [expr {$clock_offset <= $clock_pin_spread}] clock_pin \
  [format "clk_core %.1f %% of the width from the middle" [expr {100 * $clock_offset}]]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# The flow's own settings, and no supply-only layer used by a signal.
set text [read [set handle [open $rules_file]]]
close $handle
set ok [regexp {set signal_layers\s+M([0-9])-M([0-9])} $text -> signal_low signal_high]
set ok [expr {$ok && [regexp {set trunk_layers\s+M([0-9])-M([0-9])} $text -> trunk_low trunk_high]}]
set ok [expr {$ok && [regexp {set_routing_layers -signal \$signal_layers -clock \$trunk_layers} $text]}]
set bad {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $signal_top_layer} {
        lappend bad [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top_layer} {
        lappend bad [$net getName]
        break
      }
    }
  }
}
verdict [expr {$ok && $signal_high <= $signal_top_layer && $trunk_low == 6 && $trunk_high == 7 && [llength $bad] == 0}] \
  routing_layers [expr {$ok ? "signals M$signal_low-M$signal_high, trunks M$trunk_low-M$trunk_high, [llength $bad] signal nets above M$signal_top_layer" : "no layer settings in $rules_file"}]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A spare is known by its name (spare_NNN_kind_n), and its master must
# be of the function that the kind names. A spare flop holds D, SI and
# SE on a net driven by a tie-low cell, and only then is it left out of
# the chain check below.
proc is_tie_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The list of used spares gives on each line but a comment the
# instance, its kind, its cluster and its role (the register that a
# flop becomes, or the use of a gate).
set used [dict create]
if {$used_file ne ""} {
  set text [read [set handle [open $used_file]]]
  close $handle
  set number 0
  foreach line [split [regsub {\n$} $text {}] "\n"] {
    incr number
    if {[string index $line 0] eq "#"} {
      continue
    }
    set where "check_floorplan: $used_file line $number"
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
      error "$where has [llength $fields] fields, not instance, kind, cluster and role: '$line'"
    }
    lassign $fields name kind cluster role
    if {[$block findInst $name] eq "NULL"} {
      error "$where: no instance $name in the design"
    }
    if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)_[0-9]+$} $name -> name_cluster name_kind]} {
      error "$where: $name is not a spare cell"
    }
    if {$kind ne $name_kind} {
      error "$where: kind $kind does not match $name"
    }
    if {![string is digit -strict $cluster] || [scan $cluster %d] != [scan $name_cluster %d]} {
      error "$where: cluster $cluster does not match $name"
    }
    if {[dict exists $used $name]} {
      error "$where: $name is listed twice"
    }
    dict set used $name [list $kind $name_cluster $role]
  }
}

proc is_tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Pins by which an unused spare takes part in the logic. A tie may
# drive spares alone, and the inputs of a spare flop are left to the
# tie-low rule, with its clock free.
proc live_pins {inst kind} {
  set live {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $kind ne "flop"} {
      if {$net eq "NULL"} {
        lappend live "$pin on no net"
      } elseif {![is_tie_driven $net]} {
        lappend live "$pin on [$net getName], not driven by a tie cell"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads {}
      foreach other [$net getITerms] {
        set load [[$other getInst] getName]
        if {$other ne $iterm && !($kind in {tielo tiehi} && [regexp {^spare_[0-9]{3}_[a-z0-9]+_[0-9]+$} $load])} {
          lappend loads $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      if {[llength $loads]} {
        lappend live "$pin driving [$net getName] ([llength $loads] loads, first [lindex $loads 0])"
      }
    }
  }
  return $live
}

set spare_count    [dict create]
set spare_clusters [dict create]
set spare_flops    [dict create]
set used_count     [dict create]
set bad {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || ![dict exists $spare_kinds $kind]
      || ![string match "[dict get $spare_kinds $kind]x*" $master]} {
    lappend bad "$name ($master) of no known kind"
    continue
  }
  if {[dict exists $used $name]} {
    dict incr used_count $kind
    continue
  }
  dict incr spare_count $kind
  dict set spare_clusters $cluster 1
  if {$used_file ne ""} {
    set live [live_pins $inst $kind]
    if {[llength $live]} {
      lappend bad "$name [join $live ", "], not listed as used"
    }
  }
  if {$kind eq "flop"} {
    set loose {}
    foreach pin {D SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![is_tie_low [$iterm getNet]]} {
        lappend loose $pin
      }
    }
    if {[llength $loose]} {
      lappend bad "$name [join $loose /] not on a tie-low net"
    } else {
      dict set spare_flops $name 1
    }
  }
}

set spare_total 0
set by_kind {}
foreach {kind function} $spare_kinds {
  if {[dict exists $spare_count $kind]} {
    incr spare_total [dict get $spare_count $kind]
    lappend by_kind "[dict get $spare_count $kind] $kind"
  }
}
if {$spare_total == 0 && [llength $bad] == 0} {
  puts [format "NOTE  %-22s %s" spare_cells "none present"]
} else {
  verdict [expr {[llength $bad] == 0}] spare_cells [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] :
    "$spare_total in [dict size $spare_clusters] clusters ([join $by_kind ", "]), [dict size $spare_flops] flops tied low"}]
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port unknown
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "unknown" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } else {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set port [clock_port [$pin getNet]]
        }
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

# Scan loads of a net, looking through the buffers and inverters
# that repair may have put on it: SI pins, lockup latch inputs and
# the scan output ports.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend loads [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend loads [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Follow each chain from its scan input to its scan output.
proc follow_chain {chain} {
  global block scan_in_port scan_out_port
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops {}
  set crossings 0
  set lockups 0
  set clock ""
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL" && $end eq ""} {incr step} {
    set next NULL
    set successors 0
    foreach load [scan_loads $net] {
      lassign $load kind object
      switch $kind {
        port {
          if {[$object getName] eq "$scan_out_port\[$chain\]"} {
            set end [$object getName]
          }
        }
        flop {
          incr successors
          set port [clock_port [[$object findITerm CLK] getNet]]
          if {$clock ne "" && $port ne $clock} {
            incr crossings
          }
          set clock $port
          lappend flops [$object getName]
          set next [[$object findITerm QN] getNet]
        }
        lockup {
          incr successors
          incr lockups
          set next [[$object findITerm Q] getNet]
        }
      }
    }
    if {$successors > 1} {
      return [list $flops $crossings $lockups "branch after [lindex $flops end]"]
    }
    set net $next
  }
  return [list $flops $crossings $lockups $end]
}

if {!$stitched} {
  puts [format "NOTE  %-22s %s" scan_chains "not stitched yet"]
} else {
  set bad {}
  set lengths {}
  set seen [dict create]
  set chain_of [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [follow_chain $chain] flops crossings lockups end
    lappend lengths [llength $flops]
    if {$end ne "$scan_out_port\[$chain\]"} {
      lappend bad "chain $chain does not reach $scan_out_port\[$chain\] $end"
    }
    if {$crossings != $lockups} {
      lappend bad "chain $chain crosses clock trees $crossings times with $lockups lockup latches"
    }
    if {[llength $flops] && [string match $synchronizer_pattern [lindex $flops end]]} {
      lappend bad "chain $chain ends on a synchronizer"
    }
    foreach flop $flops {
      dict incr seen $flop
      dict set chain_of $flop $chain
    }
  }
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $spare_flops [$inst getName]]} {
      incr scan_flops
      if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != 1} {
        lappend bad "[$inst getName] is on [expr {[dict exists $seen [$inst getName]] ? [dict get $seen [$inst getName]] : 0}] chains"
      }
    }
  }
  set lengths [lsort -integer $lengths]
  set spread [expr {[lindex $lengths end] - [lindex $lengths 0]}]
  if {$spread > $chain_spread} {
    lappend bad "lengths differ by $spread"
  }
  verdict [expr {[llength $bad] == 0}] scan_chains \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : "$chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops, $scan_flops scan flops"}]
}

# ------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------

# A used spare flop must be on a chain, with SE on a net of the scan
# enable's buffer tree.
if {$used_file ne ""} {
  set enable_nets [dict create]
  set pending [list [[$block findBTerm $scan_enable] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $enable_nets $net]} {
      continue
    }
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set bad {}
  set chained {}
  foreach name [lsort [dict keys $used]] {
    lassign [dict get $used $name] kind cluster role
    if {$kind ne "flop"} {
      continue
    }
    set enable_net [[[$block findInst $name] findITerm SE] getNet]
    if {![info exists chain_of] || ![dict exists $chain_of $name]} {
      lappend bad "$name ($role) on no chain"
    } elseif {$enable_net eq "NULL"} {
      lappend bad "$name ($role) SE on no net"
    } elseif {![dict exists $enable_nets $enable_net]} {
      lappend bad "$name ($role) SE on [$enable_net getName], not the scan enable"
    } else {
      lappend chained "$name chain [dict get $chain_of $name]"
    }
  }
  set by_kind {}
  foreach {kind function} $spare_kinds {
    if {[dict exists $used_count $kind]} {
      lappend by_kind "[dict get $used_count $kind] $kind"
    }
  }
  set detail "[dict size $used] listed ([join $by_kind ", "]), [llength $chained] flops on chains with SE on the scan enable"
  if {[llength $chained]} {
    append detail " ([join $chained ", "])"
  }
  verdict [expr {[llength $bad] == 0}] used_spares [expr {[llength $bad] ? [join [lrange $bad 0 4] ", "] : $detail}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}

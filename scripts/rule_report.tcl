# ------------------------------------------------------------------
# rule_report.tcl
# Manufacturability rule report of a placed or routed layout
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# A stub is the lower metal that joins a trunk pin to an M6 wire. The
# climb from the M1 pin through M2 to M5 takes about 0.3 um, and the
# M5 end may walk past ten taken M6 tracks (0.64 um) to a free one,
# which gives the bound of 1 um a pin. A trunk run on a lower layer is
# many microns long.
set stub_length     1.0
set clock_ports     {clk_core clk_axi}
set listed          10

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {![info exists ::env(RULE_INPUT)] || ![file readable $::env(RULE_INPUT)]} {
  error "rule_report: no readable layout in RULE_INPUT"
}
set input $::env(RULE_INPUT)
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl
set rules_file $kit/rules.tcl
if {![file readable $rules_file]} {
  error "rule_report: no rules file $rules_file"
}

# The rules file is run in a safe interpreter, so that only its values
# are taken and none of its commands reach the layout.
set rules [interp create -safe]
foreach command {set_routing_layers set_placement_padding} {
  $rules alias $command list
}
$rules eval [read [set handle [open $rules_file]]]
close $handle
foreach name {reserved_tracks trunk_layers} {
  if {![$rules eval [list info exists $name]]} {
    error "rule_report: $rules_file sets no $name"
  }
  set $name [$rules eval [list set $name]]
}
interp delete $rules
if {![regexp {^M([0-9])-M([0-9])$} $trunk_layers -> trunk_low trunk_high]} {
  error "rule_report: trunk layers '$trunk_layers' not understood"
}

set_thread_count $threads
suppress_message ODB 227
suppress_message ODB 394
if {[file extension $input] eq ".def"} {
  read_lef $kit/lef/[file tail $tech_lef]
  foreach lef $cell_lefs {
    read_lef $kit/lef/[file tail $lef]
  }
  read_lef $kit/lef/[file tail $macro_lef]
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set failed 0

# Report lines go to the log and, with RULE_REPORT, to a file.
set report_channel {}
if {[info exists ::env(RULE_REPORT)] && $::env(RULE_REPORT) ne ""} {
  set report_channel [open $::env(RULE_REPORT) w]
}

proc say {line} {
  global report_channel
  puts $line
  if {$report_channel ne ""} {
    puts $report_channel $line
    flush $report_channel
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc verdict {ok name detail offenders} {
  global failed listed
  say [format "%-4s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
    foreach line [lrange $offenders 0 [expr {$listed - 1}]] {
      say "        $line"
    }
    if {[llength $offenders] > $listed} {
      say "        ... [expr {[llength $offenders] - $listed}] more"
    }
  }
}

proc box_text {x0 y0 x1 y1} {
  return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# Shapes of a routed net: {metal LAYER x0 y0 x1 y1} for a wire or
# patch and {via VIA x y} for a via at its origin. Segments get the
# layer's width, or the net's rule width, and DEF's default extension
# of half the width.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set last {}
  set half 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] $half]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {[llength $last]} {
        lassign $last x0 y0 end0
        lassign $point x1 y1 end1
        if {$x0 == $x1} {
          lappend shapes [list metal [$layer getName] [expr {$x0 - $half}] [expr {min($y0 - $end0, $y1 - $end1)}] \
                                                      [expr {$x0 + $half}] [expr {max($y0 + $end0, $y1 + $end1)}]]
        } else {
          lappend shapes [list metal [$layer getName] [expr {min($x0 - $end0, $x1 - $end1)}] [expr {$y0 - $half}] \
                                                      [expr {max($x0 + $end0, $x1 + $end1)}] [expr {$y0 + $half}]]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend shapes [list via $via {*}[lrange $last 0 1]]
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] left bottom right top
      lassign $last x y
      lappend shapes [list metal [$layer getName] [expr {$x + $left}] [expr {$y + $bottom}] \
                                                  [expr {$x + $right}] [expr {$y + $top}]]
    }
  }
  return $shapes
}

proc level {layer_name} {
  global level_of
  if {![info exists level_of($layer_name)]} {
    set level_of($layer_name) [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  }
  return $level_of($layer_name)
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
say "rule_report: $input, [llength [$block getInsts]] instances, [expr {$routed ? "routed" : "not routed"}]"

# ------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------

# A repeater has exactly one signal input and one signal output
# (buffers, inverters and delay cells). Clock nets are found from the
# clock ports through repeaters and clock gates (ICG cells). A trunk
# net is a clock net whose every load is a repeater, so no register,
# latch, clock gate or macro clock pin hangs on it.
proc is_repeater {master} {
  global repeater_of
  set name [$master getName]
  if {![info exists repeater_of($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 2 }
      }
    }
    set repeater_of($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return $repeater_of($name)
}

set trunk_nets {}
set clock_net_count 0
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "rule_report: no clock port $port"
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  incr clock_net_count
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} {
      incr sinks
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$loads > 0 && $sinks == 0} {
    lappend trunk_nets $net
  }
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Lower metal of a net is cut into pieces of touching shapes. A piece
# of vias alone passes. A piece that touches pins of the net is a stub,
# or several stubs of close pins run together, if it holds no more
# than the stub length of wire for each pin that it touches.
proc find_group {i} {
  upvar 1 group group
  while {$group($i) != $i} {
    set i $group($i)
  }
  return $i
}

proc lower_pieces {net low} {
  set shapes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set bottom [$via getBottomLayer]
      if {[$bottom getRoutingLevel] < $low} {
        set box [$via getBBox]
        lappend shapes [list [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 0 [$bottom getName]]
      }
      continue
    }
    lassign $shape kind layer x0 y0 x1 y1
    if {[level $layer] < $low} {
      lappend shapes [list [list $x0 $y0 $x1 $y1] [expr {max($x1 - $x0, $y1 - $y0)}] $layer]
    }
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touches [lindex $shapes $i 0] [lindex $shapes $j 0]]} {
        set group([find_group $j]) [find_group $i]
      }
    }
  }
  set pieces [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend pieces [find_group $i] [lindex $shapes $i]
  }
  return [dict values $pieces]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Offenders are listed longest first, after nets without wire and
# wires above the trunk layers.
set runs {}
set stub_count 0
set stub_limit [expr {round($stub_length * $dbu)}]
foreach net $trunk_nets {
  if {!$routed} {
    break
  }
  if {[$net getWire] eq "NULL"} {
    lappend runs [list Inf "[$net getName]: no wire"]
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x0 y0 x1 y1
    if {$kind eq "metal" && [level $layer] > $trunk_high} {
      lappend runs [list Inf "[$net getName]: $layer wire above M$trunk_high at [box_text $x0 $y0 $x1 $y1]"]
    }
  }
  set pins [pin_boxes $net]
  foreach piece [lower_pieces $net $trunk_low] {
    set length 0
    set layers {}
    foreach item $piece {
      lassign $item box size layer
      incr length $size
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    set at_pins 0
    foreach pin $pins {
      foreach item $piece {
        if {[touches [lindex $item 0] $pin]} {
          incr at_pins
          break
        }
      }
    }
    if {$length == 0 || ($at_pins && $length <= $at_pins * $stub_limit)} {
      incr stub_count $at_pins
      continue
    }
    lassign [lindex $piece 0 0] x0 y0 x1 y1
    lappend runs [list $length [format "%s: %.3f um on %s at (%s %s), %s" [$net getName] \
      [expr {$length / double($dbu)}] [join [lsort $layers] ","] [um $x0] [um $y0] \
      [expr {$at_pins ? "$at_pins pin[expr {$at_pins > 1 ? "s" : ""}]" : "away from every pin"}]]]
  }
}
set offenders {}
foreach run [lsort -real -decreasing -index 0 $runs] {
  lappend offenders [lindex $run 1]
}

if {!$routed} {
  say [format "NOTE  %-16s %s" trunk_layers \
    "[llength $trunk_nets] trunk nets of $clock_net_count clock nets, not routed, so not checked"]
} elseif {![llength $trunk_nets]} {
  verdict 0 trunk_layers "no trunk net below the ports $clock_ports" {}
} else {
  verdict [expr {[llength $offenders] == 0}] trunk_layers \
    "[llength $trunk_nets] trunk nets of $clock_net_count clock nets, $stub_count pin stubs, [llength $offenders] runs off M$trunk_low-M$trunk_high" \
    $offenders
}

# ------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------

# A shape is on a reserved track if it reaches within half the
# layer's minimum width of the track's centre line.
array set track {}
foreach {layer_name pattern} $reserved_tracks {
  lassign $pattern axis origin pitch
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || $axis ni {X Y}} {
    error "rule_report: reserved track pattern '$layer_name $pattern' not understood"
  }
  set track($layer_name) [list $axis [expr {round($origin * $dbu)}] [expr {round($pitch * $dbu)}] \
    [expr {[$layer getWidth] / 2}] [expr {$axis eq "X" ? [$die xMax] : [$die yMax]}]]
  say [format "      %-16s %s %s at %s + n x %s um" reserved_tracks $layer_name \
    [expr {$axis eq "X" ? "x" : "y"}] $origin $pitch]
}

set examined 0
proc on_track {layer_name x0 y0 x1 y1} {
  global track examined
  if {![info exists track($layer_name)]} {
    return 0
  }
  incr examined
  lassign $track($layer_name) axis origin pitch half extent
  if {$axis eq "X"} {
    set low $x0
    set high $x1
  } else {
    set low $y0
    set high $y1
  }
  set index [expr {int(floor(double($low - $half - $origin) / $pitch)) + 1}]
  set centre [expr {$origin + $index * $pitch}]
  return [expr {$centre > $low - $half && $centre < $high + $half && $centre >= 0 && $centre <= $extent}]
}

# Boxes of a via on the reserved layers, relative to its origin
proc via_boxes {via} {
  global track via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[info exists track($layer)]} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($name) $boxes
  }
  return $via_cache($name)
}

set offenders {}
set counts [dict create wire 0 via 0 strap 0 pin 0 fill 0 cell 0]
proc offend {kind owner layer x0 y0 x1 y1} {
  upvar #0 offenders offenders counts counts
  dict incr counts $kind
  lappend offenders "$kind $owner $layer [box_text $x0 $y0 $x1 $y1]"
}

foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [via_boxes $via] {
          lassign $box layer x0 y0 x1 y1
          if {[on_track $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
            offend via [$net getName] $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
          }
        }
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        if {[on_track $layer $x0 $y0 $x1 $y1]} {
          offend wire [$net getName] $layer $x0 $y0 $x1 $y1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [via_boxes $via] {
          lassign $part layer x0 y0 x1 y1
          if {[on_track $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
            offend strap [$net getName] $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {[on_track $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          offend strap [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[on_track $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        offend pin [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  if {[on_track $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
    offend fill - $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Cell and macro views of the kit draw nothing on M6 or M7. Any master
# that does is placed into the layout by its orientation.
proc master_boxes {master} {
  global track master_cache
  set name [$master getName]
  if {![info exists master_cache($name)]} {
    set boxes {}
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set geometry [concat $geometry [$mpin getGeometry]]
      }
    }
    foreach box $geometry {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[info exists track($layer)]} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set master_cache($name) $boxes
  }
  return $master_cache($name)
}

foreach inst [$block getInsts] {
  set boxes [master_boxes [$inst getMaster]]
  if {![llength $boxes] || ![$inst isPlaced]} {
    continue
  }
  set bbox [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    switch [$inst getOrient] {
      R0   { set placed [list $x0 $y0 $x1 $y1] }
      MY   { set placed [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
      MX   { set placed [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
      R180 { set placed [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
      default { error "rule_report: [$inst getName] is turned ([$inst getOrient]) and has shapes on $layer" }
    }
    lassign $placed x0 y0 x1 y1
    set x0 [expr {$x0 + [$bbox xMin]}]
    set x1 [expr {$x1 + [$bbox xMin]}]
    set y0 [expr {$y0 + [$bbox yMin]}]
    set y1 [expr {$y1 + [$bbox yMin]}]
    if {[on_track $layer $x0 $y0 $x1 $y1]} {
      offend cell [$inst getName] $layer $x0 $y0 $x1 $y1
    }
  }
}

set tally {}
dict for {kind count} $counts {
  lappend tally "$kind $count"
}
verdict [expr {[llength $offenders] == 0}] reserved_tracks \
  "[llength $offenders] of $examined shapes on [join [lsort [array names track]] " and "] on reserved tracks ([join $tally ", "])" $offenders

# ------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------

# Every placed cell with five or more signal pins needs one free site
# on each side. Fill, decap and tap cells count as free, because they
# have no signal pins and leave the pin-access tracks open. Any other
# cell within one site, or the end of the row, is an offence.
proc signal_pins {master} {
  global signal_pins_of
  set name [$master getName]
  if {![info exists signal_pins_of($name)]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    set signal_pins_of($name) $count
  }
  return $signal_pins_of($name)
}

set site_width 0
set row_height 0
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
if {!$site_width} {
  error "rule_report: the layout has no rows"
}

set by_row [dict create]
set qualifying {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend by_row $y [list [$box xMin] [$box xMax] $inst]
  }
  if {![$master isBlock] && [string match CORE* $type] && [signal_pins $master] >= 5} {
    lappend qualifying $inst
  }
}

set offenders {}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set master [$inst getMaster]
    if {[$master isBlock] || [signal_pins $master] < 5} {
      continue
    }
    set problems {}
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $cells $j] other_x0 other_x1 other
      if {$other_x1 > $x0 - $site_width} {
        lappend problems "[$other getName] [[$other getMaster] getName] at [um [expr {$x0 - $other_x1}]] um west"
      }
      if {$other_x0 < $x0 - 100 * $site_width} {
        break
      }
    }
    if {$i + 1 < $count} {
      lassign [lindex $cells [expr {$i + 1}]] other_x0 other_x1 other
      if {$other_x0 < $x1 + $site_width} {
        lappend problems "[$other getName] [[$other getMaster] getName] at [um [expr {$other_x0 - $x1}]] um east"
      }
    }
    set inside 0
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        lassign $span row_x0 row_x1
        if {$x0 - $site_width >= $row_x0 && $x1 + $site_width <= $row_x1} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      lappend problems "no site beyond the row end"
    }
    if {[llength $problems]} {
      lappend offenders "[$inst getName] [$master getName] ([um $x0] [um $y]): [join $problems ", "]"
    }
  }
}

verdict [expr {[llength $offenders] == 0 && [llength $qualifying] > 0}] padding \
  "[llength $qualifying] cells with five or more signal pins, [llength $offenders] without a free site on each side" \
  $offenders

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failed} {
  say "rule_report: FAIL ($failed of the rules broken)"
  exit 1
}
say "rule_report: PASS[expr {$routed ? "" : " (placement only, the trunk rule needs a routed layout)"}]"

# ------------------------------------------------------------------
# handoff_abstract.tcl
# LEF abstract with placed pins and open reserved tracks
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
set views $::env(HANDOFF_DIR)
set work  $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_DB)
source $kit/rules.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer that the block uses is closed over the whole die.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set lines [split [string trimright [read [set handle [open $work/abstract.lef]]] "\n"] "\n"]
close $handle

set header {}
set pins   [dict create]
set obs    {}
set footer {}
set part   header
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^  PIN (\S+)} {
      set part pin
      set pin [lindex $match 1]
      dict set pins $pin [list $line]
      continue
    }
    {^  OBS} {
      set part obs
    }
  }
  switch $part {
    header { lappend header $line }
    pin {
      dict lappend pins $pin $line
      if {$line eq "  END $pin"} {
        set part between
      }
    }
    obs {
      lappend obs $line
      if {$line eq "  END"} {
        set part footer
      }
    }
    between { }
    footer { lappend footer $line }
  }
}
if {![dict size $pins] || ![llength $obs] || ![llength $footer]} {
  error "handoff abstract: $work/abstract.lef has no pins, obstructions or end"
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# Pins are listed edge by edge as the floorplan places them (west,
# east, north, south), each edge in the order along it, and supplies
# last. Each pin must lie where the layout has it.
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set edge_rank {west 0 east 1 north 2 south 3}
set keyed {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {![dict exists $pins $name]} {
    error "handoff abstract: port $name is missing from the abstract"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend keyed [list 4 0 $name]
    continue
  }
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  lappend keyed [list [dict get $edge_rank $edge] [expr {$edge in {west east} ? $y : $x}] $name]

  set placed [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set written {}
  foreach line [dict get $pins $name] {
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend written [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    }
  }
  if {$placed ni $written} {
    error "handoff abstract: pin $name is at $written in the abstract and at $placed in the layout"
  }
}
if {[llength $keyed] != [dict size $pins]} {
  error "handoff abstract: [dict size $pins] pins in the abstract, [llength $keyed] ports in the layout"
}
set order {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
  lappend order [lindex $item 2]
}

# ------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------

# The closed M6 and M7 are cut into strips that leave each reserved
# track open, by one minimum-width wire and its spacing on either side,
# so that the chip's router sees the tracks as free. The strips carry
# the layer's minimum width as their design-rule width. At their drawn
# width they would count as wide metal, which needs 72 nm of space, and
# a wire on a reserved track would break that rule, although the
# block's own wires beside the track keep the minimum spacing.
proc strips {layer_name axis origin pitch} {
  global dbu die tech
  set layer  [$tech findLayer $layer_name]
  set half   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set origin [expr {round($origin * $dbu)}]
  set pitch  [expr {round($pitch * $dbu)}]
  if {$axis eq "X"} {
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set low [$die yMin]
    set high [$die yMax]
  }
  set rects {}
  set start $low
  for {set centre $origin} {$centre <= $high} {incr centre $pitch} {
    if {$centre - $half > $start} {
      lappend rects [list $start [expr {$centre - $half}]]
    }
    set start [expr {max($start, $centre + $half)}]
  }
  if {$start < $high} {
    lappend rects [list $start $high]
  }
  set lines {}
  foreach range $rects {
    lassign $range from to
    if {$axis eq "X"} {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $from] [um [$die yMin]] [um $to] [um [$die yMax]]]
    } else {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [um [$die xMin]] [um $from] [um [$die xMax]] [um $to]]
    }
  }
  return $lines
}

array set reserved $reserved_tracks
set cut {}
set layer ""
set replaced 0
foreach line $obs {
  if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
    if {![info exists reserved($layer)]} {
      lappend cut $line
    } else {
      lappend cut [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer [um [[$tech findLayer $layer] getWidth]]]
      lassign $reserved($layer) axis origin pitch
      set strip_lines [strips $layer $axis $origin $pitch]
      set cut [concat $cut $strip_lines]
      incr replaced
      puts "handoff abstract: $layer closed in [llength $strip_lines] strips around the reserved tracks"
    }
    continue
  }
  if {[info exists reserved($layer)] && [string match *RECT* $line]} {
    continue
  }
  lappend cut $line
}
if {$replaced != [array size reserved]} {
  error "handoff abstract: the abstract closes $replaced of the reserved layers [array names reserved]"
}

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

# The writer's own first line names the tool and its build. It gives
# way to the script's name, so that a committed copy of the abstract
# stays equal to a fresh one after a tool update.
if {[string match "#*" [lindex $header 0]]} {
  set header [lrange $header 1 end]
}
set header [linsert $header 0 "# $design.lef: LEF abstract written by flow/lib/handoff_abstract.tcl, renewed in views/ by make views-update"]

set handle [open $views/$design.lef w]
foreach line $header {
  puts $handle $line
}
foreach {layer pattern} $reserved_tracks {
  lassign $pattern axis origin pitch
  puts $handle [format "  # %s reserved tracks open at %s = %s + n x %s um" $layer [string tolower $axis] $origin $pitch]
}
foreach name $order {
  puts $handle [join [dict get $pins $name] "\n"]
}
puts $handle [join $cut "\n"]
puts $handle [join $footer "\n"]
close $handle
puts "handoff abstract: [llength $order] pins in floorplan order written to $views/$design.lef"

# ------------------------------------------------------------------
# kit_rules.tcl
# Manufacturability rules written into a run-time kit
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl

# ------------------------------------------------------------------
# Run-time copy of the kit
# ------------------------------------------------------------------

file mkdir $kit/lef
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  set copy $kit/lef/[file tail $lef]
  file copy -force $lef $copy
  read_lef $copy
}
set tech [ord::get_db_tech]

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set rc [open $kit/setRC.tcl w]
puts $rc [string trim [read [set source [open $platform/setRC.tcl]]]]
close $source
puts $rc "set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01"
puts $rc "set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01"
close $rc

# ------------------------------------------------------------------
# Padding of cells with five or more signal pins
# ------------------------------------------------------------------

set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded [$master getName]
    }
  }
}
set padded [lsort $padded]
puts "kit rules: [llength $padded] masters with five or more signal pins"

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The kit's own track file is copied, and its M6 and M7 grids are
# rebuilt. One track in four on those layers is left to the chip's
# routing over the block: each grid becomes three interleaved patterns
# of four pitches that skip the reserved phase.
set reserved_every 4
set reserved_phase 0

set tracks [open $kit/tracks.tcl w]
puts $tracks "# Routing tracks of the kit, every fourth M6 and M7 track reserved"
puts $tracks {
proc add_track_pattern {layer axis offset pitch} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [expr {round($offset * $dbu)}]
  set step   [expr {round($pitch * $dbu)}]
  set extent [expr {$axis eq "X" ? [[$block getDieArea] dx] : [[$block getDieArea] dy]}]
  $grid addGridPattern$axis $origin [expr {($extent - $origin) / $step + 1}] $step
}
}

set reserved {}
set source [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $source] "\n"] {
  if {![regexp {^make_tracks\s+(M[67])\s} $line -> layer]} {
    puts $tracks $line
    continue
  }
  array set option [lrange $line 2 end]
  set direction [[$tech findLayer $layer] getDirection]
  set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
  set offset $option(-${axis}_offset)
  set step   $option(-${axis}_pitch)
  set pitch  [format %.3f [expr {$step * $reserved_every}]]
  set kept {}
  for {set phase 0} {$phase < $reserved_every} {incr phase} {
    if {$phase != $reserved_phase} {
      lappend kept [format %.3f [expr {$offset + $phase * $step}]]
    }
  }
  set option(-${axis}_offset) [lindex $kept 0]
  set option(-${axis}_pitch)  $pitch
  puts $tracks "make_tracks $layer [array get option]"
  foreach start [lrange $kept 1 end] {
    puts $tracks "add_track_pattern $layer [string toupper $axis] $start $pitch"
  }
  lappend reserved $layer [list [string toupper $axis] [format %.3f [expr {$offset + $reserved_phase * $step}]] $pitch]
}
close $source
close $tracks
if {[llength $reserved] != 4} {
  error "kit rules: the kit's track file has no M6 or M7 grid"
}

# ------------------------------------------------------------------
# Rules sourced by every stage
# ------------------------------------------------------------------

set rules [open $kit/rules.tcl w]
puts $rules "# Manufacturability rules of the block, applied at every stage"
puts $rules ""
puts $rules "# Reserved tracks: layer, axis, first position and pitch in microns"
puts $rules "set reserved_tracks {$reserved}"
puts $rules ""
puts $rules "# Signals stay below M8. Clock trunks, the nets that reach no register"
puts $rules "# or macro clock pin, route on M6 and M7 only."
puts $rules "set signal_layers M2-M7"
puts $rules "set trunk_layers  M6-M7"
puts $rules "set_routing_layers -signal \$signal_layers -clock \$trunk_layers"
puts $rules ""
puts $rules "# One site each side of every cell with five or more signal pins"
puts $rules "set padded_masters {"
foreach name $padded {
  puts $rules "  $name"
}
puts $rules "}"
puts $rules "set_placement_padding -masters \$padded_masters -left 1 -right 1"
close $rules

puts "kit rules: written to $kit"

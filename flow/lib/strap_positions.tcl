# ------------------------------------------------------------------
# strap_positions.tcl
# Positions of the power straps on M5 to M9
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------

# Wide metal on M6 and M7 needs 72 nm of space, more than a reserved
# track leaves, so straps there are single tracks of minimum width.
# They take the track midway between two reserved ones. M5 straps
# lie under the M7 straps and M8 straps over the M6 straps, so each
# crossing is one stack of vias from M5 to M8. Straps repeat every 21
# reserved-track periods (5.376 um), the mesh every four straps.
array set reserved $reserved_tracks
lassign $reserved(M6) axis m6_reserved m6_pitch
lassign $reserved(M7) axis m7_reserved m7_pitch
set strap_pitch [expr {21 * $m7_pitch}]
set mesh_pitch  [expr {4 * $strap_pitch}]
set pair_step   [expr {2 * $m7_pitch}]
set mesh_step   [expr {$pair_step + $strap_pitch}]

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Offsets count from the core edge to the first strap's centre line.
proc strap_offset {reserved pitch core} {
  set centre [expr {$reserved + $pitch / 2}]
  set first  [expr {$centre + ceil(($core + 1.0 - $centre) / $pitch) * $pitch}]
  return [format %.4f [expr {$first - $core}]]
}

# Centre lines of the M7 straps across the core, in um. Each strap
# pair stands one pair step apart and repeats every strap pitch.
proc m7_strap_centres {} {
  global m7_reserved m7_pitch strap_pitch pair_step core_x core
  set first [expr {$core_x + [strap_offset $m7_reserved $m7_pitch $core_x]}]
  set last  [expr {[$core xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set centres {}
  for {set x $first} {$x < $last} {set x [expr {$x + $strap_pitch}]} {
    lappend centres $x [expr {$x + $pair_step}]
  }
  return $centres
}

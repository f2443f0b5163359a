# ------------------------------------------------------------------
# unit_margin.tcl
# Setup margin at SS per unit and region
# ------------------------------------------------------------------

# The margin that a fix in metal may spend is the worst setup slack of
# the registers (and output ports) that it would change. This report
# gives that slack at the slow corner on the final database, with the
# flow's extracted wires, for each unit and each floorplan region.

foreach name {MARGIN_DB MARGIN_SPEF MARGIN_REGIONS MARGIN_REPORT HANDOFF_TIMER_SETTINGS} {
  if {![info exists ::env($name)]} {
    error "unit_margin: $name is not set"
  }
}
foreach name {MARGIN_DB MARGIN_SPEF MARGIN_REGIONS HANDOFF_TIMER_SETTINGS} {
  if {![file readable $::env($name)]} {
    error "unit_margin: no readable file $::env($name)"
  }
}

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
suppress_message STA 1212
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)

# The wires are read again behind the constraints, since the timer
# prices a load set after the parasitics wrongly until they are.
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(MARGIN_SPEF)
source $::env(HANDOFF_TIMER_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Placement regions from the floorplan DEF, then the band between the
# macro rows and the channels beside them, as in the spare report.
set handle [open $::env(MARGIN_REGIONS)]
set text [read $handle]
close $handle
if {![regexp {REGIONS \d+ ;(.*?)END REGIONS} $text -> section]} {
  error "unit_margin: no REGIONS section in $::env(MARGIN_REGIONS)"
}
set regions {}
foreach {- name x0 y0 x1 y1} [regexp -all -inline -- {- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $section] {
  lappend regions [list $name $x0 $y0 $x1 $y1]
}
if {![llength $regions]} {
  error "unit_margin: no region box in $::env(MARGIN_REGIONS)"
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_lly [$core yMin]
set band_ury [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set band_lly [expr {max($band_lly, [$box yMax])}]
    } else {
      set band_ury [expr {min($band_ury, [$box yMin])}]
    }
  }
}

proc region_of {x y} {
  global regions band_lly band_ury
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return [expr {$y >= $band_lly && $y < $band_ury ? "band" : "channels"}]
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# A register belongs to the unit of the first level of its name. The
# fill decision registers of the engine (d_*) are a group of their
# own, since the fill decision path has no stage to spare. Registers
# whose names synthesis did not keep are counted together.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[string match {u_engine.d_*} $name]} {
    return "fill decision"
  }
  if {[regexp {^(u_[a-z_]+|level_slice)} $name -> unit]} {
    return $unit
  }
  if {[string match scan_lockup* $name]} {
    return scan_lockup
  }
  return unnamed
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set ps [expr {[sta::unit_scale time] / 1e-12}]
set worst [dict create]
proc note {key slack where} {
  global worst
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack $where 1]
    return
  }
  lassign [dict get $worst $key] best best_where count
  if {$slack < $best} {
    set best $slack
    set best_where $where
  }
  dict set worst $key [list $best $best_where [incr count]]
}

set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/D"]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  set slack [expr {$slack * $ps}]
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set unit [unit_of [$inst getName]]
  note [list $unit $region] $slack [$inst getName]
  note [list $unit all] $slack [$inst getName]
  note [list all $region] $slack [$inst getName]
  incr counted
}

# SRAM inputs, which end the pool address loop and the level reads
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      continue
    }
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    note [list "sram inputs" all] [expr {$slack * $ps}] $name
    incr counted
  }
}

foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  set name [get_property $port name]
  regexp {^([a-z]+_)} $name -> prefix
  note [list "ports ${prefix}" all] [expr {$slack * $ps}] $name
  incr counted
}
if {!$counted} {
  error "unit_margin: no timed endpoint"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set out [open $::env(MARGIN_REPORT) w]
puts $out "unit_margin: worst setup slack at SS of the registers (D), SRAM inputs and output ports, $counted endpoints"
puts $out [format "unit_margin: %s with %s, %.1f ps worst overall" $::env(MARGIN_DB) $::env(MARGIN_SPEF) \
  [expr {[sta::worst_slack -max] * $ps}]]
puts $out ""
puts $out [format "%-16s %-10s %9s %10s  %s" unit region endpoints slack_ps "worst endpoint"]
foreach key [lsort -index 0 [dict keys $worst]] {
  lassign [dict get $worst $key] slack where count
  puts $out [format "%-16s %-10s %9d %10.1f  %s" {*}$key $count $slack $where]
}
close $out
puts "unit_margin: [dict size $worst] groups written to $::env(MARGIN_REPORT)"

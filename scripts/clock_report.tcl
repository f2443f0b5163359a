# ------------------------------------------------------------------
# clock_report.tcl
# Clock tree insertion delay and skew at one corner
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {![info exists ::env(CLOCK_INPUT)] || ![file readable $::env(CLOCK_INPUT)]} {
  error "clock_report: no readable layout in CLOCK_INPUT"
}
set input  $::env(CLOCK_INPUT)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl

set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  error "clock_report: unknown corner '$corner' (slow, typical or fast)"
}
set_thread_count $threads

# ------------------------------------------------------------------
# Layout and views
# ------------------------------------------------------------------

# One corner a session, so that no delay of another corner leaks into
# the clock latencies. The SRAM has a typical view only.
suppress_message STA 1212
suppress_message ODB 227
suppress_message ODB 394
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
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

# The constraints take their port reference pins from the mean clock
# arrival of the built tree, so the wires are loaded first. They are
# loaded again behind the constraints, because the timer prices a load
# set after the parasitics wrongly until they are read again.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    error "clock_report: no readable SPEF $::env(CLOCK_SPEF)"
  }
  set wires "extracted ($::env(CLOCK_SPEF))"
  set load_wires [list read_spef $::env(CLOCK_SPEF)]
} else {
  set wires "placement estimate"
  set load_wires {estimate_parasitics -placement}
}
source $kit/setRC.tcl
{*}$load_wires
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
{*}$load_wires

# Report lines go to the log and, with CLOCK_REPORT, to a file.
set report_channel {}
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set report_channel [open $::env(CLOCK_REPORT) w]
}

proc say {line} {
  global report_channel
  puts $line
  if {$report_channel ne ""} {
    puts $report_channel $line
    flush $report_channel
  }
}

set ps [expr {[sta::unit_scale time] / 1e-12}]
say "clock_report: $input, $corner corner, wires $wires"
say "  insertion is the mean of the early and late arrival of the rising edge, in ps"

# ------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------

# Capture registers of the clocked inputs and launch registers of the
# clocked outputs. The reset inputs have no clock and are left out.
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  if {[get_property $path startpoint_clock] ne ""} {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  if {[get_property $path endpoint_clock] ne ""} {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
}

# ------------------------------------------------------------------
# Insertion by clock
# ------------------------------------------------------------------

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc row {label count values {extra ""}} {
  if {![llength $values]} {
    say [format "  %-26s %6d" $label $count]
    return
  }
  lassign [summary $values] low mean high
  say [format "  %-26s %6d %8.1f %8.1f %8.1f %8.1f%s" $label $count $low $mean $high [expr {$high - $low}] $extra]
}

set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
# The layout keeps the escapes of bus indices in instance names, and
# the timer does not.
set macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [string map {\\ {}} [$inst getName]] 1
  }
}

set failed 0
set means [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set registers {}
  set port_path {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set insertion [expr {($early + $late) / 2.0 * $ps}]
    if {[dict exists $macro_cells [get_full_name $cell]]} {
      lappend macros $insertion
    } else {
      lappend registers $insertion
      if {[dict exists $port_registers [get_full_name $cell]]} {
        lappend port_path $insertion
      }
    }
  }

  # A clock port that still drives register clock pins, or reaches
  # none, has no tree.
  set direct 0
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[dict exists $register_cells [string map {\\ {}} [[$iterm getInst] getName]]]} {
        incr direct
      }
    }
  }
  say ""
  say [format "  %-26s %6s %8s %8s %8s %8s" $name count min mean max spread]
  if {![llength $registers] || $direct} {
    say "  FAIL no tree: [llength $registers] registers with a clock arrival, $direct clock pins on the port net"
    incr failed
    continue
  }
  row registers [llength $registers] $registers
  lassign [summary $registers] low mean high
  dict set means $name $mean
  set farthest 0.0
  foreach value $port_path {
    set farthest [expr {max($farthest, abs($value - $mean))}]
  }
  row "registers on port paths" [llength $port_path] $port_path \
    [expr {[llength $port_path] ? [format ", %.1f from the mean at most" $farthest] : ""}]
  row "SRAM clock pins" [llength $macros] $macros
}

if {[dict exists $means clk_core] && [dict exists $means clk_axi]} {
  say ""
  say [format "  mean clk_axi - mean clk_core   %8.1f ps" [expr {[dict get $means clk_axi] - [dict get $means clk_core]}]]
}

# ------------------------------------------------------------------
# Skew between launch and capture registers
# ------------------------------------------------------------------

say ""
foreach check {setup hold} {
  with_output_to_variable skew { report_clock_skew -$check -digits 1 }
  say [string trimright $skew]
  say ""
}

if {$failed || ![dict size $means]} {
  say "clock_report: FAIL ($corner)"
  exit 1
}
say "clock_report: done ($corner)"

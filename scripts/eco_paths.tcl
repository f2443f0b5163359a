# ------------------------------------------------------------------
# eco_paths.tcl
# Slack of the ECO's touched endpoints on one database
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set results        $::env(PATHS_RESULTS)
set previous_stage final
source flow/lib/open_tree_stage.tcl
read_spef $results/final.spef
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set ns    [expr {[sta::unit_scale time] / 1e-9}]

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

# The rewired pins and the data pins of the new registers. A new
# register is absent from the release database, and is listed as such.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set endpoints {}
foreach rewire $eco_rewires {
  lassign $rewire inst pin
  lappend endpoints [list $inst $pin]
}
foreach register $eco_registers {
  lappend endpoints [list [lindex $register 0] D]
}

set report [open $::env(PATHS_REPORT) w]
puts $report [format "%-56s %10s %10s" endpoint setup_ns hold_ns]
set worst_setup ""
set worst_hold  ""
set absent 0
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  set found [$block findInst [escaped $inst]]
  if {$found eq "NULL"} {
    set found [$block findInst $inst]
  }
  if {$found eq "NULL"} {
    incr absent
    puts $report [format "%-56s %10s %10s" "$inst/$pin" absent absent]
    continue
  }
  set sta_pin [sta::find_pin "[$found getName]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "eco paths: no pin $pin on $inst"
  }
  set setup [expr {[get_property $sta_pin slack_max] * $ns}]
  set hold  [expr {[get_property $sta_pin slack_min] * $ns}]
  puts $report [format "%-56s %10.3f %10.3f" "$inst/$pin" $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
puts $report [format "eco paths: %d endpoints, %d absent, worst setup %.3f ns, worst hold %.3f ns" \
  [llength $endpoints] $absent $worst_setup $worst_hold]
close $report
puts [format "eco paths: %d endpoints, %d absent, worst setup %.3f ns, worst hold %.3f ns" \
  [llength $endpoints] $absent $worst_setup $worst_hold]

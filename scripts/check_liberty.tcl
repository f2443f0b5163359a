# ------------------------------------------------------------------
# check_liberty.tcl
# Timing model held against the routed block's port slacks
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# A port's slack through the model may lie above the block's own by
# optimistic_ps and below it by CHECK_PESSIMISTIC_PS. The model lumps
# each routed port wire into its pin capacitance, so the driver of a
# long gateway wire (14 fF) switches faster in the harness, and hold
# reads up to 5.5 ps better there. A model above the block would hide
# a miss at chip level, so that side is held close. A model below it
# costs only margin.
set optimistic_ps  6.0
set listed         10

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

foreach name {CHECK_STEP CHECK_CORNER CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_LIBERTY CHECK_WORK
              CHECK_PESSIMISTIC_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_liberty: $name is not set"
  }
}
if {![string is double -strict $::env(CHECK_PESSIMISTIC_PS)] || $::env(CHECK_PESSIMISTIC_PS) < 0} {
  error "check_liberty: CHECK_PESSIMISTIC_PS is '$::env(CHECK_PESSIMISTIC_PS)', not a bound in ps"
}
set pessimistic_ps [expr {double($::env(CHECK_PESSIMISTIC_PS))}]
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl
set step          $::env(CHECK_STEP)
set corner        $::env(CHECK_CORNER)
set work          $::env(CHECK_WORK)
set block_netlist $::env(CHECK_NETLIST)
set model         $::env(CHECK_LIBERTY)
foreach file [list $block_netlist $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    error "check_liberty: no readable $file"
  }
}
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  error "check_liberty: unknown corner '$corner'"
}
file mkdir $work

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# The kit's Liberty of the corner, with the SRAM's one typical view
suppress_msg 1212
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}

# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

# The routed block with its SPEF and the functional constraints as
# they are: its port slacks, the constraints as read, and the clock
# arrival at each budget's reference register.
if {$step eq "block"} {
  read_verilog $block_netlist
  link_design $design
  read_spef $::env(CHECK_SPEF)

  # Every driver with a load has its parasitics, so that a SPEF of
  # another layout cannot pass.
  set annotation [with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    error "check_liberty: parasitic annotation report not understood"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    if {[string match "*partially unannotated*" $line]} {
      break
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {![llength $pin]} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
  }
  if {$partial || [llength $loaded]} {
    error "check_liberty: $::env(CHECK_SPEF) leaves $partial drivers partly and [llength $loaded] loaded drivers wholly without parasitics ([lrange $loaded 0 4])"
  }

  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  write_sdc -digits 4 $work/block.sdc

  set ports {}
  set references {}
  foreach line [split [string map [list "\\\n" " "] [read_text $work/block.sdc]] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]
        || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      error "check_liberty: port delay not understood: $line"
    }
    if {$port ni $ports} {
      lappend ports $port
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set references $clock $pin
    }
  }
  if {![llength $ports]} {
    error "check_liberty: the constraints give no port a budget"
  }

  set lines {}
  dict for {clock pin} $references {
    set object [get_pins $pin]
    lappend lines [list $clock $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  write_text $work/references.txt "[join $lines \n]\n"

  set lines {}
  foreach name $ports {
    set port [get_ports $name]
    lappend lines [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
  }
  write_text $work/block.slacks "[join $lines \n]\n"
  puts "check_liberty: $corner block, [llength $ports] ports with a budget, [dict size $references] reference registers"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  exit 0
}
if {$step ne "model"} {
  error "check_liberty: unknown step '$step' (block or model)"
}

# ------------------------------------------------------------------
# Model in a harness
# ------------------------------------------------------------------

foreach file [list $model $work/block.sdc $work/block.slacks $work/references.txt] {
  if {![file readable $file]} {
    error "check_liberty: no readable $file"
  }
}
read_liberty $model
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
  error "check_liberty: $model holds [llength $cell] cells named $design"
}

# The harness has the block's ports and one instance of the model.
set declarations {}
foreach line [split [read_text $block_netlist] "\n"] {
  if {[regexp {^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]* [^ ]+ \()} $line] && [llength $declarations]} {
    break
  }
}
set text "module ${design}_harness ([join [lmap item $declarations {lindex $item 2}] {, }]);\n"
foreach item $declarations {
  lassign $item direction range name
  append text "  $direction $range $name;\n"
}
append text "  $design u_block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 2] [lindex $item 2]}] {, }]);\n"
append text "endmodule\n"
write_text $work/harness.v $text
read_verilog $work/harness.v
link_design ${design}_harness

# Every port of the netlist is a pin of the model, in its direction.
set missing {}
foreach port [get_ports *] {
  set pin [get_pins -quiet u_block/[get_full_name $port]]
  if {![llength $pin] || [get_property $pin direction] ne [get_property $port direction]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "check_liberty: the model lacks or turns the pins [lrange $missing 0 $listed]"
}

# The block's budgets count from a reference register's clock arrival.
# The model has no register, so each budget moves by that arrival: a
# later input and an earlier output required time, the late arrival
# for setup and the early one for hold, as the timer takes them. Lines
# that name objects inside the block are left out.
foreach line [split [string trim [read_text $work/references.txt]] "\n"] {
  lassign $line clock pin early late
  set arrival($clock,min) $early
  set arrival($clock,max) $late
}
set harness_sdc {}
set left_out 0
foreach line [split [string map [list "\\\n" " "] [read_text $work/block.sdc]] "\n"] {
  if {[regexp {^set_(input|output)_delay\s+(\S+)\s.*\-(min|max)\s} $line -> kind delay side]} {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
    if {[regsub {\s*\-reference_pin \[get_pins \{[^\}]+\}\]} $line "" line]} {
      set shift [expr {$kind eq "input" ? $arrival($clock,$side) : -$arrival($clock,$side)}]
      regsub {^(set_\w+_delay\s+)\S+} $line "\\1[format %.4f [expr {$delay + $shift}]]" line
    }
  } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $line] || [string match current_design* $line]} {
    incr left_out
    continue
  }
  lappend harness_sdc $line
}
write_text $work/harness.sdc "[join $harness_sdc \n]\n"
read_sdc $work/harness.sdc
puts "check_liberty: $corner model in the harness, $left_out constraint lines on inner objects left out"

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set worst [dict create]
set offenders {}
set compared 0
set lines {}
foreach line [split [string trim [read_text $work/block.slacks]] "\n"] {
  lassign $line name direction block_max block_min
  set port [get_ports $name]
  set model_max [get_property $port slack_max]
  set model_min [get_property $port slack_min]
  foreach {check block_slack model_slack} [list setup $block_max $model_max hold $block_min $model_min] {
    if {$block_slack eq "INF" && $model_slack eq "INF"} {
      continue
    }
    if {$block_slack eq "INF" || $model_slack eq "INF"} {
      lappend offenders "$name $check: block $block_slack, model $model_slack"
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    lappend lines [format "%-18s %-6s %-5s %10.2f %10.2f %8.2f" $name $direction $check $block_slack $model_slack $difference]
    incr compared
    set key $direction,$check
    if {![dict exists $worst $key,low] || $difference < [lindex [dict get $worst $key,low] 0]} {
      dict set worst $key,low [list $difference $name]
    }
    if {![dict exists $worst $key,high] || $difference > [lindex [dict get $worst $key,high] 0]} {
      dict set worst $key,high [list $difference $name]
    }
    if {![dict exists $worst $key,slack] || $model_slack < [lindex [dict get $worst $key,slack] 0]} {
      dict set worst $key,slack [list $model_slack $name]
    }
    if {$model_slack < 0 || $difference > $optimistic_ps || $difference < -$pessimistic_ps} {
      lappend offenders [format "%s %s: %.2f ps through the model, %.2f ps in the block%s" $name $check \
        $model_slack $block_slack [expr {$model_slack < 0 ? ", the budget is missed" : ""}]]
    }
  }
}
write_text $work/compare.txt "[format "%-18s %-6s %-5s %10s %10s %8s" port dir check block model model-block]\n[join $lines \n]\n"

puts [format "%-6s %-5s %31s %31s %31s" dir check "model - block, lowest (ps)" "model - block, highest (ps)" "model slack, lowest (ps)"]
foreach direction {input output} {
  foreach check {setup hold} {
    set key $direction,$check
    if {![dict exists $worst $key,low]} {
      continue
    }
    puts [format "%-6s %-5s %10.2f %-20s %10.2f %-20s %10.2f %-20s" $direction $check \
      {*}[dict get $worst $key,low] {*}[dict get $worst $key,high] {*}[dict get $worst $key,slack]]
  }
}

if {[llength $offenders] || !$compared} {
  foreach line [lrange $offenders 0 [expr {$listed - 1}]] {
    puts "        $line"
  }
  if {[llength $offenders] > $listed} {
    puts "        ... [expr {[llength $offenders] - $listed}] more"
  }
  puts "check_liberty: FAIL at $corner, [llength $offenders] of $compared port checks missed or outside +$optimistic_ps/-$pessimistic_ps ps of the block, on $model"
  exit 1
}
puts "check_liberty: PASS at $corner, $compared port checks within +$optimistic_ps/-$pessimistic_ps ps of the block and met, on $model"

# ------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed umtata_rpi database
# ------------------------------------------------------------------

# Runs in three steps, each a run of its own (ECO_STEP). The patch step
# opens the routed release database, adds the cells of the patch beside
# the logic they join, connects the new registers to their clock and
# scan nets, repairs the touched paths and legalizes the new cells. The
# shift step repairs shift-mode hold on the touched nets and drops the
# wires of every touched net, so that the router's next stage routes
# them again and leaves every other wire in place. The timing step
# repairs the touched paths once more on extracted wires.

source flow/$::env(FLOW_BLOCK)/setup.tcl

set eco_step    $::env(ECO_STEP)
set eco_results $results
set start       [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/pnr"}]
file mkdir $eco_results/reports

# ------------------------------------------------------------------
# Lookups and checks
# ------------------------------------------------------------------

# Names in the patch are the netlist's, with no escapes. The database
# escapes brackets in names that are not bus bits.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The clock port of a register, traced back through the tree's
# buffers and through clock gates
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "unknown" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^BUF} $master]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    }
  }
  set clock_port_of($net) $port
  return $port
}

# Every start cell keeps its place, orientation and placement status;
# a step that changed one stops before it writes its database.
proc start_cells {results} {
  set block [ord::get_db_block]
  set cells {}
  set handle [open $results/eco_start_insts.txt]
  while {[gets $handle line] >= 0} {
    lassign $line name x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: start cell $name is gone"
    }
    lappend cells [list $inst $x $y $orient $status]
  }
  close $handle
  return $cells
}

proc check_start_cells {results} {
  set moved 0
  foreach cell [start_cells $results] {
    lassign $cell inst x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      puts "eco: start cell [$inst getName] moved"
      incr moved
    }
    if {[$inst getPlacementStatus] ne $status} {
      puts "eco: start cell [$inst getName] is [$inst getPlacementStatus], was $status"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved"
  }
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc slacks {label} {
  set ns [expr {[sta::unit_scale time] / 1e-9}]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns" $label \
    [expr {[sta::worst_slack -max] * $ns}] [expr {[sta::worst_slack -min] * $ns}]]
}

# ==================================================================
# Patch step
# ==================================================================

if {$eco_step eq "patch"} {

  set results $start
  set previous_stage final
  source flow/lib/open_tree_stage.tcl
  set results $eco_results
  set reports $results/reports
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  source $::env(ECO_PATCH)

  # ----------------------------------------------------------------
  # Start state
  # ----------------------------------------------------------------

  # The fillers give way to the new cells and are placed again after
  # routing. The connections of every other net are kept, so that the
  # nets that the ECO touches can be found at the end.
  slacks "release database"
  set fillers_before 0
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      incr fillers_before
    }
  }
  remove_fillers
  puts "eco: $fillers_before fill cells removed"

  set start_insts [$block getInsts]
  set start_status [dict create]
  set handle [open $results/eco_start_insts.txt w]
  foreach inst $start_insts {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    puts $handle [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $handle
  set handle [open $results/eco_start_nets.txt w]
  foreach net [$block getNets] {
    puts $handle [list [$net getName] [pin_list $net]]
  }
  close $handle

  global_route -start_incremental

  # ----------------------------------------------------------------
  # Cells and rewires
  # ----------------------------------------------------------------

  foreach name $eco_nets {
    odb::dbNet_create $block $name
  }

  set new_insts {}
  foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
  }

  set new_registers {}
  foreach register $eco_registers {
    lassign $register name master clock pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
    lappend new_registers [list $inst $clock]
  }

  foreach rewire $eco_rewires {
    lassign $rewire name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
  }
  puts "eco: [llength $eco_cells] cells, [llength $eco_registers] registers, [llength $eco_rewires] pins rewired"

  # ----------------------------------------------------------------
  # Locations
  # ----------------------------------------------------------------

  # Each new cell goes to the mean location of the placed cells on its
  # nets. Clock, scan enable and wide nets are left out, since they say
  # nothing of where the logic lies. Cells whose nets reach only new
  # cells take their place from the new cells placed before them.
  set placed [dict create]
  foreach inst $start_insts {
    dict set placed [$inst getName] 1
  }
  set pending $new_insts
  for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    set pending $left
  }
  if {[llength $pending]} {
    error "eco: no location for [llength $pending] new cells, such as [[lindex $pending 0] getName]"
  }

  # ----------------------------------------------------------------
  # Clock and scan enable of the new registers
  # ----------------------------------------------------------------

  # A register that is not clock gated takes the leaf net of the
  # nearest placed register on the same ungated tree. A leaf net is
  # traced to its port through buffers only, so that gated leaves are
  # never chosen.
  proc ungated_port {net} {
    global ungated_port_of
    if {[info exists ungated_port_of($net)]} {
      return $ungated_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} {
          set port [ungated_port [[$driver findITerm A] getNet]]
        }
      }
    }
    set ungated_port_of($net) $port
    return $port
  }

  set leaves {}
  foreach inst $start_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [ungated_port $clock_net]
    if {$port ne ""} {
      lassign [$inst getLocation] x y
      lappend leaves [list $port $x $y $clock_net [[$inst findITerm SE] getNet] $inst]
    }
  }

  foreach register $new_registers {
    lassign $register inst clock
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf port leaf_x leaf_y
      if {$port ne $clock} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no ungated $clock leaf for [$inst getName]"
    }
    lassign $best port leaf_x leaf_y clock_net enable_net neighbour
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $enable_net
    puts "eco: [$inst getName] on [$clock_net getName] and [$enable_net getName], beside [$neighbour getName]"
  }

  # ----------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------

  # Each chain is read from its scan input to its scan output, through
  # the buffers that repair put on it. Every element records the pin
  # that reads its predecessor and the net that carries its own bit.
  proc scan_successor {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
          lappend found [list port $bterm $net]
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
          lappend found [list flop $inst $iterm]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          lappend found [list lockup $inst $iterm]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] != 1} {
      error "eco: scan path from [$net getName] reaches [llength $found] elements"
    }
    return [lindex $found 0]
  }

  proc output_net {inst} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    return [[$inst findITerm $pin] getNet]
  }

  # Element lists: {inst clock} in chain order; port_source is the net
  # that reads the scan input of each chain, port_sink the pin that
  # drives each scan output.
  set order {}
  set old_predecessor [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set predecessor "in$chain"
    set first 1
    while 1 {
      lassign [scan_successor $net] kind object pin
      if {$kind eq "port"} {
        dict set old_predecessor "out$chain" $predecessor
        break
      }
      if {$first} {
        set port_source($chain) [$pin getNet]
        set first 0
      }
      set clock [expr {$kind eq "lockup" ? "lockup" : [clock_port [[$object findITerm CLK] getNet]]}]
      lappend order [list $object $clock $chain]
      dict set old_predecessor [$object getName] $predecessor
      set predecessor [$object getName]
      set net [output_net $object]
    }
  }

  # The pin that drives each scan output, found back from the port
  # through the buffers that serve the port alone. A buffer that also
  # feeds logic stays on its net, and the pin behind it is moved.
  proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    return $count
  }

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set last [output_net [find_inst [dict get $old_predecessor "out$chain"]]]
    set sink $bterm
    set net [$bterm getNet]
    while {$net ne $last && [load_count $net] == 1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        error "eco: scan output $chain is not buffered from its last element"
      }
      set sink [$driver findITerm A]
      set net [$sink getNet]
    }
    set port_sink($chain) $sink
  }

  # New registers join the chain beside the nearest register of their
  # clock, after it, or before it where a lockup latch follows. The
  # clk_axi registers therefore stand in chain 7's clk_axi segment.
  foreach register $new_registers {
    lassign $register inst clock
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      lassign [lindex $order $index] other other_clock
      if {$other_clock ne $clock} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "eco: no scan register of $clock for [$inst getName]"
    }
    set position [expr {$best + 1}]
    if {[lindex $order $position 1] eq "lockup"} {
      set position $best
    }
    set order [linsert $order $position [list $inst $clock new]]
  }

  # The order is cut again into chains that differ by at most one
  # flop. A boundary that moves rewires only the scan pins at it.
  set flop_count 0
  foreach element $order {
    if {[lindex $element 1] ne "lockup"} {
      incr flop_count
    }
  }
  set base  [expr {$flop_count / $scan_chains}]
  set extra [expr {$flop_count % $scan_chains}]
  set chains {}
  set current {}
  set chain 0
  set length 0
  foreach element $order {
    set limit [expr {$base + ($chain < $extra ? 1 : 0)}]
    if {[lindex $element 1] ne "lockup" && $length == $limit} {
      lappend chains $current
      set current {}
      set length 0
      incr chain
    }
    lappend current $element
    if {[lindex $element 1] ne "lockup"} {
      incr length
    }
  }
  lappend chains $current
  if {[llength $chains] != $scan_chains} {
    error "eco: the order cut into [llength $chains] chains"
  }

  set scan_rewired {}
  set report [open $reports/scan_chains.rpt w]
  puts $report [format "%-6s %6s %8s  %-40s %s" chain flops lockups first last]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set predecessor "in$chain"
    set clock ""
    set lockups 0
    set flops 0
    foreach element $members {
      lassign $element inst element_clock
      if {$element_clock eq "lockup"} {
        incr lockups
      } else {
        if {$clock ne "" && $element_clock ne $clock && $previous_kind ne "lockup"} {
          error "eco: chain $chain passes from $clock to $element_clock without a lockup latch"
        }
        set clock $element_clock
        incr flops
      }
      set previous_kind $element_clock
      set name [$inst getName]
      set old [expr {[dict exists $old_predecessor $name] ? [dict get $old_predecessor $name] : ""}]
      if {$old ne $predecessor} {
        set pin [$inst findITerm [expr {$element_clock eq "lockup" ? "D" : "SI"}]]
        if {[string match in* $predecessor]} {
          set source $port_source([string range $predecessor 2 end])
        } else {
          set source [output_net [find_inst $predecessor]]
        }
        $pin disconnect
        $pin connect $source
        lappend scan_rewired [list $name [$source getName]]
      }
      set predecessor $name
    }
    if {[dict get $old_predecessor "out$chain"] ne $predecessor} {
      set source [output_net [find_inst $predecessor]]
      $port_sink($chain) disconnect
      $port_sink($chain) connect $source
      lappend scan_rewired [list "$scan_out_port\[$chain\]" [$source getName]]
    }
    if {$lockups != ($chain == $scan_chains - 1 ? 1 : 0)} {
      error "eco: chain $chain holds $lockups lockup latches"
    }
    puts $report [format "%-6d %6d %8d  %-40s %s" $chain $flops $lockups \
      [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  }
  close $report
  puts "eco: $flop_count scan flops in $scan_chains chains of $base to [expr {$base + ($extra ? 1 : 0)}], [llength $scan_rewired] scan pins rewired"
  foreach rewire $scan_rewired {
    puts "eco: scan [lindex $rewire 0] now reads [lindex $rewire 1]"
  }
  global_connect

  # ----------------------------------------------------------------
  # Legalize
  # ----------------------------------------------------------------

  # Every cell of the release database stays where it is: only the new
  # cells move to legal sites, with the padding of the kit rules.
  proc hold_start_cells {} {
    global start_insts
    foreach inst $start_insts {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  proc release_start_cells {} {
    global start_insts start_status
    foreach inst $start_insts {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  hold_start_cells
  detailed_placement
  check_placement -verbose

  # ----------------------------------------------------------------
  # Repair of the touched paths
  # ----------------------------------------------------------------

  # Repair may buffer and size only what the ECO touched. Every start
  # cell and every net whose connections are unchanged is held.
  set start_nets [dict create]
  set handle [open $results/eco_start_nets.txt]
  while {[gets $handle line] >= 0} {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [pin_list $net]} {
      lappend touched $net
    } else {
      $net setDoNotTouch 1
    }
  }
  foreach inst $start_insts {
    $inst setDoNotTouch 1
  }
  puts "eco: [llength $touched] nets touched before repair"

  estimate_parasitics -placement
  slacks "patched, before repair"

  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 15
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  slacks "patched, after repair"
  release_start_cells

  check_start_cells $results
  write_db $results/eco_1_patch.odb
}

# ==================================================================
# Shift step
# ==================================================================

if {$eco_step eq "shift"} {

  set sdc_file $::env(FLOW_SCAN_SDC)
  set previous_stage eco_1_patch
  source flow/lib/open_tree_stage.tcl
  set block [ord::get_db_block]

  set start_insts {}
  foreach cell [start_cells $results] {
    lappend start_insts [lindex $cell 0]
  }

  # ----------------------------------------------------------------
  # Shift-mode hold of the touched nets
  # ----------------------------------------------------------------

  # The nets and cells held in the patch step are still held, so hold
  # buffers go only onto nets that the ECO touched, the rewired scan
  # nets among them.
  # Start cells are locked before repair too, since repair legalizes the
  # cells that it adds and would push unlocked neighbours aside.
  global_route -start_incremental
  estimate_parasitics -global_routing
  slacks "shift mode, before repair"
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -hold -hold_margin 20
  detailed_placement
  foreach cell [start_cells $results] {
    [lindex $cell 0] setPlacementStatus [lindex $cell 4]
  }
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  slacks "shift mode, after repair"

  # ----------------------------------------------------------------
  # Wires of the touched nets
  # ----------------------------------------------------------------

  # A touched net loses its wires, and the detailed router routes it
  # again along its new guide. All other wires stay as routed.
  set start_nets [dict create]
  set handle [open $results/eco_start_nets.txt]
  while {[gets $handle line] >= 0} {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set touched 0
  set unwired 0
  set handle [open $reports/eco_touched_nets.txt w]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [pin_list $net]} {
      continue
    }
    incr touched
    puts $handle $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  close $handle
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  puts "eco: $touched nets touched, $unwired of them lose their wires"

  check_start_cells $results
  file mkdir $results/route
  write_db     $results/route/4_1_global_route.odb
  write_def    $results/route/4_1_global_route.def
  write_guides $results/route/4_1_global_route.guide
}

# ==================================================================
# Timing step
# ==================================================================

# After the first detailed route the touched paths are timed on
# extracted wires and repaired once more, with the same cells and nets
# held, and the repaired nets are routed again in place.
if {$eco_step eq "timing"} {

  set results $eco_results/route
  set previous_stage 4_2_route
  source flow/lib/open_tree_stage.tcl
  set results $eco_results
  set reports $results/reports
  set block [ord::get_db_block]

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/route/4_2_route.spef
  read_spef $results/route/4_2_route.spef
  slacks "routed, before repair"

  set start_insts {}
  foreach cell [start_cells $results] {
    set inst [lindex $cell 0]
    lappend start_insts $inst
    $inst setDoNotTouch 1
  }
  set start_nets [dict create]
  set handle [open $results/eco_start_nets.txt]
  while {[gets $handle line] >= 0} {
    dict set start_nets [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set routed_pins [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [pin_list $net]
    dict set routed_pins $name $pins
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} {
      $net setDoNotTouch 1
    }
  }

  global_route -start_incremental
  foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10
  detailed_placement
  foreach cell [start_cells $results] {
    [lindex $cell 0] setPlacementStatus [lindex $cell 4]
  }
  check_placement -verbose

  set unwired 0
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    set name [$net getName]
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [pin_list $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  global_route -end_incremental
  puts "eco: $unwired nets changed by the repair lose their wires"
  detailed_route -output_drc $reports/eco_timing_route.drc.rpt -droute_end_iter 64 -verbose 1
  slacks "routed again, on the repair's estimates"

  check_start_cells $results
  write_db  $results/4_2_route.odb
  write_def $results/4_2_route.def
}

# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# A clock pin is traced back through buffers, inverters and clock
# gates to the port that feeds it.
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
  if {$port eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni $scan_clocks} {
    error "scan stitch: [$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $port $x $y]
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Flops are taken in stripes of twenty rows, west to east and back,
# all clk_core flops first. Cutting that order into equal parts gives
# chains that differ by at most one flop and cross from the clk_core
# tree to the clk_axi tree at most once.
set stripe [expr {round(5.4 * $dbu)}]
set ordered {}
foreach port $scan_clocks {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst clock x y
    if {$clock ne $port} {
      continue
    }
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $clock]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $item 2 3]
  }
}

set total [llength $ordered]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is fed from the chain's last flop. Where the
# port already has a buffer, only the buffer's input moves; the tie
# cell that held the port low is removed once nothing reads it.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver NULL
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set inputs {}
  if {$driver ne "NULL"} {
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
  }
  if {$driver ne "NULL" && [llength $inputs] == 1
      && [llength [$old getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tie [[lindex $inputs 0] getNet]
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $net
  } else {
    set tie $old
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie eq "NULL"} {
    return
  }
  set readers 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie
  }
}

set lockup_master_db [[ord::get_db] findMaster $lockup_master]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops lockups first last]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  set previous [port_net "$scan_in_port\[$chain\]"]
  set previous_clock ""
  set previous_flop ""
  set lockups 0
  foreach member $members {
    lassign $member inst clock

    # A lockup latch on the launching clock holds the bit for half a
    # cycle where the chain passes to the other clock tree.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master_db "scan_lockup_$chain\_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_$chain\_$lockups\_q"]
      [$latch findITerm Q] connect $previous
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_clock $clock
    set previous_flop $inst
  }
  drive_port "$scan_out_port\[$chain\]" $previous

  puts $report [format "%-6d %6d %8d  %-40s %s" $chain $length $lockups \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
global_connect
puts "scan stitch: $total flops in $scan_chains chains of $base to [expr {$base + ($extra ? 1 : 0)}]"

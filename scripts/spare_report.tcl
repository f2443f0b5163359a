# ------------------------------------------------------------------
# spare_report.tcl
# Cell centres and clocks dumped for the spare report
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

if {![info exists ::env(SPARE_REPORT_DEF)] || ![file readable $::env(SPARE_REPORT_DEF)]} {
  error "spare_report: no readable DEF in SPARE_REPORT_DEF"
}
if {![info exists ::env(SPARE_REPORT_DUMP)]} {
  error "spare_report: no dump file in SPARE_REPORT_DUMP"
}
set def  $::env(SPARE_REPORT_DEF)
set kit  [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl

suppress_message ODB 227
suppress_message ODB 394
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Clock source of a net
# ------------------------------------------------------------------

# A clock net is followed back through repeaters and clock gates to
# its input port. The result holds the port, the nearest clock gate
# and the nearest inverter on the way, and the driver where the trace
# stopped, each "-" if none.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set result {- - - undriven}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] - - -]
    }
  }
  if {[lindex $result 0] eq "-"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input NULL
      set stage -1
      if {[string match ICG* $master]} {
        set input [[$driver findITerm CLK] getNet]
        set stage 1
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set input [[$driver findITerm A] getNet]
        set stage 2
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [[$driver findITerm A] getNet]
        set stage 0
      }
      if {$input eq "NULL"} {
        set result [list - - - [$driver getName]]
        continue
      }
      set result [clock_source $input]
      if {$stage > 0 && [lindex $result $stage] eq "-"} {
        lset result $stage [$driver getName]
      }
    }
  }
  set clock_source_of($net) $result
  return $result
}

# ------------------------------------------------------------------
# Pins of a spare
# ------------------------------------------------------------------

# An input is "tie" on a net that a tie cell drives, an output is
# "spare" on a net that reaches spare cells alone, and either is
# "signal" on any other net or "open" on none.
proc input_state {net} {
  global input_state_of
  if {$net eq "NULL"} {
    return open
  }
  if {![info exists input_state_of($net)]} {
    set input_state_of($net) signal
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
        set input_state_of($net) tie
        break
      }
    }
  }
  return $input_state_of($net)
}

proc output_state {net} {
  if {$net eq "NULL"} {
    return open
  }
  if {[llength [$net getBTerms]]} {
    return signal
  }
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      return signal
    }
  }
  return spare
}

proc spare_pins {handle inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      puts $handle "pin [$inst getName] [$mterm getName] out [output_state $net] $net_name"
    } elseif {[$iterm isInputSignal]} {
      puts $handle "pin [$inst getName] [$mterm getName] in [input_state $net] $net_name"
    }
  }
}

# ------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------

# Fill, decap and tap cells are only counted, since neither reach nor
# share looks at them.
set handle [open $::env(SPARE_REPORT_DUMP) w]
puts $handle "def $def"
puts $handle "dbu $dbu"
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

set physical 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists role($name)]} {
    set role($name) cell
    set clock_pin($name) ""
    if {[$master isBlock]} {
      set role($name) macro
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      set role($name) physical
    } elseif {![string match ICG* $name]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clock_pin($name) [$mterm getName]
          break
        }
      }
    }
  }
  set box [$inst getBBox]
  switch $role($name) {
    physical {
      incr physical
      continue
    }
    macro {
      puts $handle "macro [$inst getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set source {- - - -}
  set register 0
  if {$clock_pin($name) ne ""} {
    set register 1
    set net [[$inst findITerm $clock_pin($name)] getNet]
    set source [expr {$net eq "NULL" ? {- - - unconnected} : [clock_source $net]}]
  }
  puts $handle [format "cell %s %s %d %d %d %s" [$inst getName] $name \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $register [join $source " "]]
  if {[string match spare_* [$inst getName]]} {
    spare_pins $handle $inst
  }
}
puts $handle "physical $physical"
puts $handle "unplaced $unplaced"
puts $handle "end"
close $handle
puts "spare_report: dumped [$block getName] from $def"

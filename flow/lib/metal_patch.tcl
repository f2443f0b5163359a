# ------------------------------------------------------------------
# metal_patch.tcl
# Stage m1: the fix connected onto spare cells
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set results $::env(FLOW_RESULTS)
set start   $::env(METAL_START)
source flow/lib/read_kit.tcl
read_db $start/final.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal patch: $name/$pin is on no net"
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------
# Held layers
# ------------------------------------------------------------------

# A net whose pins change is routed again on M1 to M5 alone, so it may
# have no wire on V5 or above. Taps are chosen on such nets, and the
# patch stops on any other. The list of nets with held wiring is read
# from release 2.1's DEF before this stage.
set held_nets [dict create]
set handle [open $::env(METAL_HELD_NETS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set held_nets $name 1
  }
}
close $handle
if {[dict size $held_nets] == 0} {
  error "metal patch: the list of nets with held wiring is empty"
}

proc held_wiring {net} {
  global held_nets
  return [dict exists $held_nets [$net getName]]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

set changed_nets [dict create]
set new_nets     [dict create]

proc mark_changed {net} {
  global changed_nets new_nets
  if {[dict exists $new_nets [$net getName]]} {
    return
  }
  if {[held_wiring $net]} {
    error "metal patch: net [$net getName] has wiring on held layers and cannot be routed again"
  }
  dict set changed_nets [$net getName] $net
}

proc new_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "metal patch: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

# Moves one pin onto a net. Spares and their tie nets are dont_touch, which the database keeps
# from being rewired, so the mark is lifted around the move.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: [$inst getName] has no pin $pin"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  mark_changed $net
  $inst setDoNotTouch $touch
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

set used [dict create]
set mapping {}

# The nearest unused spare of a kind to an anchor point; a flop must be
# on the named clock's tree.
proc take_spare {kind anchor role {clock ""}} {
  global block used mapping
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[0-9\]{3})_${kind}_\[0-9\]+\$" $name -> cluster] || [dict exists $used $name]} {
      continue
    }
    if {$clock ne "" && ![string match "*_${clock}*" [[[$inst findITerm CLK] getNet] getName]]} {
      continue
    }
    set gap [distance [centre $inst] $anchor]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
      set best_cluster $cluster
    }
  }
  if {$best eq ""} {
    error "metal patch: no unused $kind spare left for $role"
  }
  dict set used [$best getName] [list $kind $best_cluster $role]
  lappend mapping [list [$best getName] $kind $best_cluster [um $best_distance] $role]
  return $best
}

proc pin_point {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Taps on release 2.1's netlist
# ------------------------------------------------------------------

# Every tap below is a register pin or a net that the equivalence proof
# ties to the RTL: release 2.1's synthesis buffered the signals that it
# names, and each was picked where its net holds no wire above M5.
set strobe_stall   {u_axi_regs.event_strobe[6]$_SDFF_PP0_}
set strobe_reject  {u_axi_regs.event_strobe[3]$_SDFF_PP0_}
set ctrl_enable    {u_axi_regs.ctrl[0]$_DFFE_PP_}
set counter_clear  {u_axi_regs.counter_clear$_SDFF_PP0_}
set status_bit     {u_axi_regs.rdata[16]$_DFFE_PP_}
set id_bit         {u_axi_regs.rdata[0]$_DFFE_PP_}
set add_register   {u_engine.m_add$_DFFE_PP_}
set status_register u_engine.m_status

# ack_valid, buffered beside the reject strobe
set ack_valid      [pin_net rebuffer1262 Y]
# m_add inverted, on the engine's buffer tree
set add_inverted   [pin_net remap4270 Y]
# core reset, released high, on a leaf of its buffer tree
set core_reset     [pin_net rebuffer3247 Y]
# counter_clear, inverted again for the counters
set clear_event    [pin_net _050375_ Y]
# STATUS and ID address decodes, with the AXI reset
set status_select  [pin_net _050446_ Y]
set id_select      [pin_net _050643_ Y]
# read address handshake or AXI reset: the read data load enable
set read_load      [pin_net _050397_ Y]
# read data of bit 16 ahead of its load select
set status_data    [pin_net _050732_ Y]
set status_select_gate _050733_

foreach {name check} [list rebuffer1262 BUF remap4270 INV rebuffer3247 INV _050375_ INV \
    _050446_ AND _050643_ AND _050397_ INV _050732_ OR $status_select_gate AO32] {
  if {![string match "${check}*" [[[find_inst $name] getMaster] getName]]} {
    error "metal patch: $name is no longer a $check cell"
  }
}

# ------------------------------------------------------------------
# STALL_COUNT gated by ENABLE
# ------------------------------------------------------------------

set anchor [centre [find_inst $strobe_stall]]

set stall_enable [take_spare flop $anchor u_axi_regs.stall_enable clk_core]
set enable_true  [take_spare inv [centre [find_inst $ctrl_enable]] gate]
set enable_value [new_net metal_stall_enable_value]
attach $enable_true A [pin_net $ctrl_enable QN]
attach $enable_true Y $enable_value

# CTRL is a clk_axi register read by a clk_core flop on the same edge,
# and the inverter alone missed hold at the fast corner by 17 ps, so a
# buffer and an inverter pair of spares pad the path.
set hold_net $enable_value
foreach {kind suffix} {buf buffer inv first inv second} {
  set pad [take_spare $kind [centre $stall_enable] hold]
  set pad_out [new_net metal_stall_enable_$suffix]
  attach $pad A $hold_net
  attach $pad Y $pad_out
  set hold_net $pad_out
}
attach $stall_enable D $hold_net

set enable_out   [new_net metal_stall_enable_n]
set enable_again [take_spare inv [centre $stall_enable] gate]
set enable_gate  [new_net metal_stall_enable]
attach $stall_enable QN $enable_out
attach $enable_again A $enable_out
attach $enable_again Y $enable_gate

set stall_gate   [take_spare and2 [pin_point $strobe_stall D] gate]
set stall_event  [pin_net $strobe_stall D]
set stall_strobe [new_net metal_stall_strobe_d]
attach $stall_gate A $stall_event
attach $stall_gate B $enable_gate
attach [find_inst $strobe_stall] D $stall_strobe
attach $stall_gate Y $stall_strobe

# ------------------------------------------------------------------
# POOL_FULL event
# ------------------------------------------------------------------

# m_add and m_status == POOL_FULL are decoded beside the engine's
# registers, and the one result runs north to meet ack_valid.
set status_point [centre [find_inst "$status_register\[2\]\$_DFFE_PP_"]]

set add_full     [take_spare or2 $status_point gate]
set add_full_n   [new_net metal_add_full_n]
attach $add_full A [pin_net "$status_register\[2\]\$_DFFE_PP_" QN]
attach $add_full B $add_inverted
attach $add_full Y $add_full_n

set low_bits     [take_spare nand2 $status_point gate]
set low_bits_n   [new_net metal_status_low_n]
attach $low_bits A [pin_net "$status_register\[1\]\$_DFFE_PP_" QN]
attach $low_bits B [pin_net "$status_register\[0\]\$_DFFE_PP_" QN]
attach $low_bits Y $low_bits_n

set full_add     [take_spare nor2 $status_point gate]
set full_add_out [new_net metal_full_add]
attach $full_add A $add_full_n
attach $full_add B $low_bits_n
attach $full_add Y $full_add_out

set anchor       [centre [find_inst $strobe_reject]]
set full_event   [take_spare and2 $anchor gate]
set full_event_d [new_net metal_full_strobe_d]
attach $full_event A $ack_valid
attach $full_event B $full_add_out
attach $full_event Y $full_event_d

set full_strobe  [take_spare flop $anchor u_axi_regs.full_strobe clk_core]
set full_strobe_n [new_net metal_full_strobe_n]
attach $full_strobe D $full_event_d
attach $full_strobe QN $full_strobe_n

# ------------------------------------------------------------------
# FULL_SEEN
# ------------------------------------------------------------------

# full_seen next = core reset released and (full_strobe or (full_seen
# and not counter_clear)). The OAI22 keeps its A2 on the tie-low net.
set anchor       [centre [find_inst $counter_clear]]
set full_seen    [take_spare flop $anchor u_axi_regs.full_seen clk_core]
set full_seen_n  [new_net metal_full_seen_n]
attach $full_seen QN $full_seen_n

set hold_term    [take_spare oai22 $anchor gate]
set hold_out     [new_net metal_full_seen_hold]
attach $hold_term A1 $full_strobe_n
attach $hold_term B1 $full_seen_n
attach $hold_term B2 $clear_event
attach $hold_term Y $hold_out

set reset_gate   [take_spare and2 [centre $full_seen] gate]
set full_seen_d  [new_net metal_full_seen_d]
attach $reset_gate A $core_reset
attach $reset_gate B $hold_out
attach $reset_gate Y $full_seen_d
attach $full_seen D $full_seen_d

# ------------------------------------------------------------------
# Read data: STATUS bit 16 and ID bit 0
# ------------------------------------------------------------------

set anchor       [pin_point $status_select_gate A1]
set seen_true    [take_spare inv [centre $full_seen] gate]
set seen_out     [new_net metal_full_seen]
attach $seen_true A $full_seen_n
attach $seen_true Y $seen_out

set status_term  [take_spare and2 $anchor gate]
set status_out   [new_net metal_status_full_seen]
attach $status_term A $status_select
attach $status_term B $seen_out
attach $status_term Y $status_out

set status_or    [take_spare or2 $anchor gate]
set status_next  [new_net metal_status_data]
attach $status_or A $status_data
attach $status_or B $status_out
attach [find_inst $status_select_gate] A1 $status_next
attach $status_or Y $status_next

# The revision bit is 1 whenever ID is loaded, so its term is the ID
# select under the load enable, ORed after the load select.
set anchor       [pin_point $id_bit D]
set id_term      [take_spare and2 $anchor gate]
set id_out       [new_net metal_id_revision]
attach $id_term A $id_select
attach $id_term B $read_load
attach $id_term Y $id_out

set id_or        [take_spare or2 $anchor gate]
set id_data      [pin_net $id_bit D]
set id_next      [new_net metal_id_data]
attach $id_or A $id_data
attach $id_or B $id_out
attach [find_inst $id_bit] D $id_next
attach $id_or Y $id_next

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Chains are traced from their scan-in ports through buffers and lockup
# latches. Each used flop is spliced in ahead of the nearest clk_core
# flop whose predecessor is a clk_core flop too, on a chain that can
# take one more within one flop of the others.
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && ($pin eq "A" || $pin eq "D")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_of [dict create]
set chain_length [dict create]
set chain_order [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "metal patch: no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set count 0
  set previous ""
  set order {}
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "metal patch: chain $chain forks after [$net getName]"
    }
    set flop [lindex $next 0]
    dict set chain_of [$flop getName] [list $chain $previous]
    lappend order [$flop getName]
    set previous [$flop getName]
    incr count
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $count
  dict set chain_order $chain $order
}
puts "metal patch: chains of [lsort -integer [dict values $chain_length]] flops before the fix"

proc flop_clock {inst} {
  set name [[[$inst findITerm CLK] getNet] getName]
  if {[string match "*clk_axi*" $name]} {
    return clk_axi
  }
  return clk_core
}

# The scan enable comes from the nearest branch of its buffer tree that
# has no wire on the held layers.
proc nearest_enable {flop} {
  global block scan_enable
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![string match "${scan_enable}*" [$net getName]] || [held_wiring $net]} {
      continue
    }
    set gap [distance [centre $inst] [centre $flop]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "metal patch: no scan enable branch for [$flop getName]"
  }
  return $best
}

foreach flop [list $stall_enable $full_strobe $full_seen] {
  set lengths [dict values $chain_length]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set best ""
  dict for {name entry} $chain_of {
    lassign $entry chain previous
    if {$previous eq "" || [dict get $chain_length $chain] != $shortest} {
      continue
    }
    set next_inst [find_inst $name]
    set previous_inst [find_inst $previous]
    if {[flop_clock $next_inst] ne "clk_core" || [flop_clock $previous_inst] ne "clk_core"
        || [string match spare_* $name]} {
      continue
    }
    set scan_net [[$next_inst findITerm SI] getNet]
    if {[held_wiring $scan_net]} {
      continue
    }
    set gap [distance [centre $next_inst] [centre $flop]]
    if {$best eq "" || $gap < $best_distance} {
      set best $next_inst
      set best_distance $gap
      set best_chain $chain
    }
  }
  if {$best eq ""} {
    error "metal patch: no chain can take [$flop getName]"
  }
  set scan_net   [[$best findITerm SI] getNet]
  set enable_net [nearest_enable $flop]
  attach $flop SI $scan_net
  attach $flop SE $enable_net
  attach $best SI [[$flop findITerm QN] getNet]
  dict incr chain_length $best_chain
  puts [format "metal patch: %s joins chain %d ahead of %s, %.1f um away" \
    [$flop getName] $best_chain [$best getName] [um $best_distance]]
}

set lengths [dict values $chain_length]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "metal patch: chains of [lsort -integer $lengths] flops differ by more than one"
}

# ------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------

# Each changed net loses its wire and is routed again whole on M1 to
# M5; every other wire stays as release 2.1 routed it.
set changed_file [open $results/changed_nets.txt w]
puts $changed_file "# nets whose pins changed (changed) and nets of the fix (new)"
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_file "changed $name"
}
foreach name [lsort [dict keys $new_nets]] {
  puts $changed_file "new $name"
}
close $changed_file

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set list_file [open $results/used_spares.txt w]
puts $list_file "# spares that the fix uses: instance kind cluster role"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] kind cluster role
  puts $list_file [format "%-20s %-6s %s %s" $name $kind $cluster $role]
}
close $list_file

set report [open $results/mapping.rpt w]
puts $report [format "%-20s %-6s %-7s %9s  %s" instance kind cluster "anchor um" role]
foreach entry $mapping {
  lassign $entry name kind cluster gap role
  puts $report [format "%-20s %-6s %-7s %9.2f  %s" $name $kind $cluster $gap $role]
}
close $report

file mkdir $reports
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops lockups first last]
foreach line [lrange [split [read [set handle [open $start/reports/scan_chains.rpt]]] "\n"] 1 end] {
  if {[regexp {^(\d+)\s+\d+\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain lockups first last]} {
    puts $report [format "%-6d %6d %8d  %-40s %s" $chain [dict get $chain_length $chain] $lockups $first $last]
  }
}
close $handle
close $report

puts "metal patch: [dict size $used] spares used, [dict size $changed_nets] nets changed, [dict size $new_nets] new"
write_db  $results/m1_patch.odb
write_def $results/m1_patch.def
write_verilog -remove_cells [list $tap_master FILLER*] $results/m1_patch.v

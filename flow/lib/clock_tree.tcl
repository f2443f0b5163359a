# ------------------------------------------------------------------
# clock_tree.tcl
# Stage 3_1: clock trunk, leaf trees and SRAM clocks
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage_corners {slow fast}
set previous_stage 2_place
source flow/lib/open_stage.tcl

# The kit prices clock wires at 51 ohm per um. Trees are routed on M5
# and above (19 ohm per um on M5), so the estimate takes M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Regions end
# ------------------------------------------------------------------

# The regions hold the register groups through placement and end here.
# The tree builder legalizes its buffers as it places them, and a
# region keeps out every cell that is not its member, so with the
# regions in place the leaf buffers of the west and east registers
# stood in a line along the region edges. That tree had twice the
# wire, 62 ps of skew and 88 ps of slew at the registers, against 16
# mm, 38 ps and 37 ps without the regions.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------
# Trunk and leaf trees
# ------------------------------------------------------------------

# The block's own file takes the SRAM clocks off and builds the trunk.
source $block_dir/clock.tcl

# The trunk is kept as it stands, and the tree builder grows the leaf
# clusters under its taps. Given the tap nets as its only roots, it
# would leave the gated branches unbalanced against the free ones.
set_dont_touch [get_cells $trunk_instances]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $trunk_buffer \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew -apply_ndr none

# Spare flops are left free until their leaves stand, and are kept out
# of repair from here on. Free, they have no timing path, and repair
# took every one to its RVT twin, which a fix made in metal cannot undo.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# SRAM clocks from the nearest trunk tap
# ------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, driven from the
# nearest tap of the scripted trunk. The SRAM read data start the
# longest paths of the block, so the SRAMs are clocked a little ahead
# of the registers and never behind them. Hung on the input net of the
# nearest leaf instead, a far SRAM under a deep branch was clocked 120
# ps after the registers that take its read data.
set macro_buffer [[ord::get_db] findMaster $trunk_buffer]

proc clock_pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set taps {}
foreach name $tap_nets {
  set tap [$block findInst "${name}_buffer"]
  lappend taps [list $tap {*}[clock_pin_centre [$tap findITerm Y]]]
}

set macro_clock_buffers {}
foreach entry $detached {
  lassign $entry iterm old_net
  lassign [clock_pin_centre $iterm] x y
  set best ""
  set best_distance 0
  foreach candidate $taps {
    lassign $candidate tap tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set macro [$iterm getInst]
  set name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block $macro_buffer "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_clock_buffers "${name}_buffer"
  puts [format "clock tree: %s from tap %s, %.1f um away" [$macro getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
set_dont_touch [get_cells $macro_clock_buffers]

# ------------------------------------------------------------------
# clk_core insertion held to a target
# ------------------------------------------------------------------

# A grade that takes another release's place in the chip keeps that
# release's insertion delay, since the chip's tree is balanced to it.
# The trunk levels take the faster twin of the trunk buffer one at a
# time from the root down, for as long as each swap brings the mean
# insertion of clk_core at the slow corner nearer the target.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ns [expr {[sta::unit_scale time] / 1e-9}]

proc swap_trunk_master {names master} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
  }
}

if {[info exists clock_insertion_target_ps]} {
  set fast_master [[ord::get_db] findMaster $trunk_fast_buffer]
  set slow_master [[ord::get_db] findMaster $trunk_buffer]
  set arrival [expr {1000 * [mean_clock_arrival clk_core slow] * $ns}]
  puts [format "clock tree: clk_core mean insertion %.1f ps, target %.1f ps" $arrival $clock_insertion_target_ps]
  foreach level [concat root [lsort -integer [lsort -unique [lmap name $trunk_instances {
    if {[regexp {^clk_core_trunk_(\d+)_} $name -> level]} { set level } else { continue }
  }]]]] {
    set swapped [lsearch -all -inline -regexp $trunk_instances "^clk_core_trunk_${level}_"]
    swap_trunk_master $swapped $fast_master
    estimate_parasitics -placement
    set next [expr {1000 * [mean_clock_arrival clk_core slow] * $ns}]
    puts [format "clock tree: trunk level %s on %s, %d buffers, mean insertion %.1f ps" \
      $level $trunk_fast_buffer [llength $swapped] $next]
    if {abs($next - $clock_insertion_target_ps) >= abs($arrival - $clock_insertion_target_ps)} {
      swap_trunk_master $swapped $slow_master
      estimate_parasitics -placement
      puts "clock tree: trunk level $level kept on $trunk_buffer"
      break
    }
    set arrival $next
  }
}

# ------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------

# The SRAMs hang on the trunk taps and the registers below the leaf
# clusters, so the SRAMs lead the registers by the depth of the tree
# under the taps. Where a grade sets a lead, each SRAM clock takes one
# more trunk buffer in front of its own, stage by stage, for as long as
# that brings the lead of the SRAMs' mean over the registers' mean
# nearer the setting. Both corners are loaded here, so the lead is
# taken from the late arrivals, which are the slow corner's.
proc macro_clock_lead {} {
  global macro_master
  set ps [expr {[sta::unit_scale time] / 1e-12}]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      continue
    }
    set arrival [expr {$late * $ps}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
  }
  if {![llength $macros] || ![llength $registers]} {
    error "clock tree: no SRAM or register clock pin with an arrival"
  }
  return [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]
                - [tcl::mathop::+ {*}$macros] / [llength $macros]}]
}

if {[info exists macro_clock_lead_ps]} {
  set macro_delay_master [[ord::get_db] findMaster $macro_delay_buffer]
  set lead [macro_clock_lead]
  puts [format "clock tree: SRAM clocks lead the registers by %.1f ps, setting %.1f ps" $lead $macro_clock_lead_ps]
  set heads [lmap name $macro_clock_buffers { list $name [string range $name 0 end-7] }]
  for {set stage 0} {$stage < 4} {incr stage} {
    set added {}
    foreach head $heads {
      lassign $head name base
      set last [$block findInst $name]
      set input [[$last findITerm A] getNet]
      set delay_name "${base}_delay_$stage"
      set delay [odb::dbInst_create $block $macro_delay_master "${delay_name}_buffer"]
      set net [odb::dbNet_create $block $delay_name]
      $net setSigType CLOCK
      $last setDoNotTouch 0
      [$last findITerm A] disconnect
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $net
      [$last findITerm A] connect $net
      $last setDoNotTouch 1
      $delay setLocation {*}[$last getLocation]
      $delay setPlacementStatus PLACED
      lappend added [list $delay $net $last $input $base]
    }
    estimate_parasitics -placement
    set next [macro_clock_lead]
    puts [format "clock tree: %d delay stages before the SRAM clock buffers, lead %.1f ps" [expr {$stage + 1}] $next]
    if {abs($next - $macro_clock_lead_ps) >= abs($lead - $macro_clock_lead_ps)} {
      foreach item $added {
        lassign $item delay net last input base
        $last setDoNotTouch 0
        [$last findITerm A] disconnect
        [$last findITerm A] connect $input
        $last setDoNotTouch 1
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
      }
      estimate_parasitics -placement
      puts "clock tree: stage [expr {$stage + 1}] taken out again"
      break
    }
    set heads {}
    foreach item $added {
      lappend macro_clock_buffers [[lindex $item 0] getName]
      lappend heads [list [[lindex $item 0] getName] [lindex $item 4]]
    }
    set_dont_touch [get_cells $macro_clock_buffers]
    set lead $next
  }
}

# ------------------------------------------------------------------
# clk_axi balanced to clk_core
# ------------------------------------------------------------------

# clk_axi has a few hundred registers and a short tree. Buffers go in
# between its port and its tree, one at a time, until its mean
# insertion delay at the slow corner is less than 8 ps short of that of
# clk_core, so the trees meet at their nominal insertion delay and the
# crossings are left with the port skew that the constraints allow
# for. The chain grows row by row away from the pin, so its first
# buffer stands under the pin.
set core_arrival [expr {[mean_clock_arrival clk_core slow] * $ns}]
set axi_port [$block findBTerm clk_axi]
set axi_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set axi_delay {}
set delay_buffers 0
set chain_end [$axi_port getNet]
while {1} {
  set axi_arrival [expr {[mean_clock_arrival clk_axi slow] * $ns}]
  puts [format "clock tree: mean insertion clk_core %.1f ps, clk_axi %.1f ps" \
    [expr {1000 * $core_arrival}] [expr {1000 * $axi_arrival}]]
  if {$delay_buffers >= 40} {
    break
  }
  # A grade that keeps another release's insertion stops the chain at
  # the first buffer that takes clk_axi past that release's figure, and
  # past a margin where the grade sets one. The final stage brings it
  # back to the figure on extracted wires.
  if {[info exists clock_axi_target_ps]} {
    set axi_margin [expr {[info exists clock_axi_margin_ps] ? $clock_axi_margin_ps : 0}]
    if {1000 * $axi_arrival >= $clock_axi_target_ps + $axi_margin} {
      break
    }
  } elseif {$core_arrival - $axi_arrival < 0.008} {
    break
  }
  set name "clk_axi_delay_$delay_buffers"
  set buffer [odb::dbInst_create $block $axi_master "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $output
  set box [[lindex [$axi_port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + $delay_buffers * 270}]
  $buffer setPlacementStatus PLACED
  lappend axi_delay "${name}_buffer"
  set chain_end $output
  incr delay_buffers
  estimate_parasitics -placement
}
if {[llength $axi_delay]} {
  set_dont_touch [get_cells $axi_delay]
}

# The root buffer of the clk_axi tree stands at the pin, below the
# chain. It moves to the row above the last delay buffer, so that the
# chain and the root form one column and each joins the next through
# one short stub.
foreach iterm [$chain_end getITerms] {
  set root [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$root getMaster] getName]] && [llength $axi_delay]} {
    set box [[lindex [$axi_port getBPins] 0] getBBox]
    $root setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + $delay_buffers * 270}]
  }
}

# ------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

report_clock_skew > $reports/3_1_clock_tree.skew.rpt
write_db  $results/3_1_clock_tree.odb

# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, regions and pins of umtata_rpi
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Cells and macros of the synthesized netlist over the core give the
# starting utilization. The core height is a multiple of eight rows
# (2.16 um), so that both macro rows sit on the M4 track grid.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site_db [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set row_height  [expr {[$site_db getHeight] / double($dbu)}]
set site_width  [expr {[$site_db getWidth] / double($dbu)}]
set height_step [expr {8 * $row_height}]
set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

# A grade that drops into the place of this block keeps its core.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
}
lassign $core_margin margin_x margin_y
set core_llx    $margin_x
set core_lly    $margin_y
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_width   [expr {$core_urx + $margin_x}]
set die_height  [expr {$core_ury + $margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $kit/tracks.tcl
source $kit/rules.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# The pool's flop arrays and the ingress register take a full-height
# strip along the west edge, and the macro rows start where it ends.
# The output queues take a strip along the east edge, and the AXI
# block a strip along the north edge above the queues, under its pins.
# Regions are closed to every other cell, so each is only as large as
# its cells at the region density.
proc region_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

# The registers take their own logic along: a gate joins when at least
# half of its inputs, and two or more, come from members (read
# multiplexers), or when every load of it is a member (write data and
# enables). Otherwise every register output would cross the region's
# edge, and global routing overflowed there.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc grow_members {members taken} {
  set member [dict create]
  foreach inst $members {
    dict set member $inst 1
  }
  set pending $members
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set candidate [$other getInst]
          if {[dict exists $member $candidate] || [dict exists $taken $candidate]
              || ![is_logic $candidate]} {
            continue
          }
          set inputs 0
          set from_members 0
          set loads 0
          set to_members 0
          foreach pin [$candidate getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
              continue
            }
            if {[$pin isInputSignal]} {
              incr inputs
              foreach driver [$pin_net getITerms] {
                if {[$driver isOutputSignal] && [dict exists $member [$driver getInst]]} {
                  incr from_members
                }
              }
            } elseif {[$pin isOutputSignal]} {
              if {[llength [$pin_net getBTerms]]} {
                incr loads
              }
              foreach load [$pin_net getITerms] {
                if {[$load isInputSignal]} {
                  incr loads
                  if {[dict exists $member [$load getInst]]} {
                    incr to_members
                  }
                }
              }
            }
          }
          if {($from_members >= 2 && 2 * $from_members >= $inputs)
              || ($loads > 0 && $to_members == $loads)} {
            dict set member $candidate 1
            lappend next $candidate
          }
        }
      }
    }
    set pending $next
  }
  return [dict keys $member]
}

# Scan twins and their padding are counted in already, since the
# flops are swapped after the floorplan.
proc region_area {members} {
  global dbu site_width
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {[string match DFFHQN* [$master getName]]} {
      set width [expr {$width + 7 * $site_width}]
    }
    set area [expr {$area + $width * [$master getHeight] / double($dbu)}]
  }
  return $area
}

proc make_region {name box members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "floorplan: region %s holds %d instances in %.2f x %.2f um" $name [llength $members] \
    [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

set taken [dict create]
foreach side {west east north} {
  set registers [region_members [set ${side}_registers]]
  if {[llength $registers] == 0} {
    error "floorplan: no register matches the $side region"
  }
  set ${side}_members [grow_members $registers $taken]
  foreach inst [set ${side}_members] {
    dict set taken $inst 1
  }
}

set west_width [expr {ceil([region_area $west_members] / ($core_height * $region_density) / $site_width) * $site_width}]
if {[info exists fixed_west_width]} {
  set west_width $fixed_west_width
}

# ------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------

# Name each macro by its place in the hierarchy: P0 and P1 for the
# pool banks, L0 to L7 for the level tables.
foreach inst $macros {
  set name [$inst getName]
  if {[regexp $pool_macro_pattern $name -> bank]} {
    set macro(P$bank) $inst
  } elseif {[regexp $level_macro_pattern $name -> level]} {
    set macro(L$level) $inst
  } else {
    error "floorplan: macro $name is neither a pool bank nor a level table"
  }
}
foreach key {L0 L1 L2 L3 L4 L5 L6 L7 P0 P1} {
  if {![info exists macro($key)]} {
    error "floorplan: no macro found for $key"
  }
}

# Pins are on the macro's west edge in R0 and on its east edge in MY.
# Each pin edge faces a channel, and the other edges meet back to
# back: channel, L0, L1, channel, P0, L2, channel, L3.
set macro_width  [expr {[[$macro(P0) getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$macro(P0) getMaster] getHeight] / double($dbu)}]
set back_gap     1.08
set south_row {
  {L0 R0 channel} {L1 MY back} {P0 R0 channel} {L2 MY back} {L3 R0 channel}
}
set north_row {
  {L4 R0 channel} {L5 MY back} {P1 R0 channel} {L6 MY back} {L7 R0 channel}
}

set row_width 0.0
foreach entry $south_row {
  lassign $entry key orient gap
  set row_width [expr {$row_width + ($gap eq "channel" ? $channel_width : $back_gap) + $macro_width}]
}
set row_start [expr {$core_llx + $west_width}]
set row_end   [expr {$row_start + $row_width}]
set band_lly  [expr {$core_lly + $macro_height}]
set band_ury  [expr {$core_ury - $macro_height}]

foreach {row y} [list $south_row $core_lly $north_row $band_ury] {
  set x $row_start
  foreach entry $row {
    lassign $entry key orient gap
    set x [expr {$x + ($gap eq "channel" ? $channel_width : $back_gap)}]
    place_macro -macro_name [$macro($key) getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + $macro_width}]
  }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Rows are cut within the halo of each macro when taps are placed.
# Global placement keeps out of the channels, so the macro pins keep
# room for routes. The blockages are soft because legalization fails
# on partial ones, and repair buffers may still go there.
foreach row [list [list $core_lly $band_lly] [list $band_ury $core_ury]] {
  lassign $row lly ury
  set x $row_start
  foreach entry $south_row {
    lassign $entry key orient gap
    if {$gap eq "channel"} {
      create_blockage -region [list [expr {$x + $macro_halo}] $lly [expr {$x + $channel_width - $macro_halo}] $ury] -soft
      set x [expr {$x + $channel_width}]
    } else {
      set x [expr {$x + $back_gap}]
    }
    set x [expr {$x + $macro_width}]
  }
}

# ------------------------------------------------------------------
# Region boxes
# ------------------------------------------------------------------

set axi_width  [expr {$core_urx - $row_end}]
set axi_depth  [expr {ceil([region_area $north_members] / ($axi_width * $region_density) / $row_height) * $row_height}]
set east_width [expr {ceil([region_area $east_members] / (($core_height - $axi_depth) * $region_density) / $site_width) * $site_width}]
if {$core_urx - $east_width < $row_end} {
  error "floorplan: the east region does not fit beside the macro rows"
}

make_region west  [list $core_llx $core_lly $row_start $core_ury] $west_members
make_region east  [list [expr {$core_urx - $east_width}] $core_lly $core_urx [expr {$core_ury - $axi_depth}]] $east_members
make_region north [list $row_end [expr {$core_ury - $axi_depth}] $core_urx $core_ury] $north_members

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each interface keeps its bits in order along its edge, valid and
# ready first. West and east pins are on M4, north and south on M5.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_edge_pins {edge pins centre pitch} {
  global die_width die_height
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set grid  [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [expr {$origin / double($dbu)}]
  set step   [expr {$step / double($dbu)}]
  set first  [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  set first  [expr {$origin + round(($first - $origin) / $step) * $step}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $first] }
      east  { set location [list $die_width $first] }
      south { set location [list $first 0] }
      north { set location [list $first $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

# Pins are moved onto the die edge and the nearest track.
suppress_message PPL 70

set gateway_pins [concat gw_valid gw_ready [bus gw_data 96]]
set report_pins  [concat tr_valid tr_ready [bus tr_data 128] md_valid md_ready [bus md_data 16]]
set axi_pins     [concat \
  axi_awvalid axi_awready [bus axi_awaddr 12] \
  axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
  axi_bvalid axi_bready [bus axi_bresp 2] \
  axi_arvalid axi_arready [bus axi_araddr 12] \
  axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2]]
set south_pins   [concat [bus scan_in 8] scan_en rst_core_n clk_core clk_axi rst_axi_n [bus scan_out 8]]

place_edge_pins west  $gateway_pins [expr {$die_height / 2}] 0.960
place_edge_pins east  $report_pins  [expr {$die_height / 2}] 0.768
# The AXI pins are centred over the AXI region, or end 1 um short of
# the core corner where they are wider than it.
set axi_span [expr {0.480 * ([llength $axi_pins] - 1)}]
place_edge_pins north $axi_pins \
  [expr {min(($row_end + $core_urx) / 2, $core_urx - 1.0 - $axi_span / 2)}] 0.480

# The core clock enters at the channel next to the pool bank P0, which
# is the middle of the south edge.
set clock_x [expr {$row_start + $channel_width + 2 * $macro_width + $back_gap + $channel_width / 2}]
set clock_index [lsearch $south_pins clk_core]
place_edge_pins south $south_pins \
  [expr {$clock_x + 0.960 * (([llength $south_pins] - 1) / 2.0 - $clock_index)}] 0.960

# ------------------------------------------------------------------
# Clock pins on M7
# ------------------------------------------------------------------

# The clock trunks route on M6 and M7 only, so both clock pins are on
# M7 and the trunk leaves the pin on its own layer. Each pin moves
# from its place in the south order to the nearest M7 track that the
# kit rules leave free and that lies three tracks or more from an M7
# strap. The pin reaches across the core margin over the first row,
# where the first buffer of its clock stands, so that the buffer's
# input climbs straight up to it. With a pin at the die edge alone,
# the router ran the 2.3 um to that buffer on M3.
source flow/lib/strap_positions.tcl
set m7_grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_tracks [lmap x [$m7_grid getGridX] { expr {$x / double($dbu)} }]
set strap_clearance [expr {3 * $m7_pitch / 4}]
set m7_straps [m7_strap_centres]

foreach pin {clk_core clk_axi} {
  set box [[lindex [[[ord::get_db_block] findBTerm $pin] getBPins] 0] getBBox]
  set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set best ""
  foreach x $m7_tracks {
    set clear 1
    foreach strap $m7_straps {
      if {abs($x - $strap) < $strap_clearance} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
      set best $x
    }
  }
  set length [expr {$core_lly + $row_height}]
  place_pin -pin_name $pin -layer M7 -location [list $best [expr {$length / 2}]] \
    -pin_size [list [expr {[[[ord::get_db_tech] findLayer M7] getWidth] / double($dbu)}] $length]
  puts [format "floorplan: %s on M7 at x %.3f um" $pin $best]
}

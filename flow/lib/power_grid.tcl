# ------------------------------------------------------------------
# power_grid.tcl
# Supply rails, straps and mesh off the reserved tracks
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/lib/strap_positions.tcl

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch $strap_pitch \
  -spacing [expr {$pair_step - 0.120}] -offset [strap_offset $m7_reserved $m7_pitch $core_x]

# A second set of M5 straps midway between the first gives each SRAM
# twice the landings on its M4 supply pins. With one set, the SRAM
# pins dropped 2.07% at sign-off against 0.5% at the cells around.
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch $strap_pitch \
  -spacing [expr {$pair_step - 0.120}] \
  -offset [expr {[strap_offset $m7_reserved $m7_pitch $core_x] + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.032 -pitch $strap_pitch \
  -spacing [expr {$pair_step - 0.032}] -offset [strap_offset $m6_reserved $m6_pitch $core_y]
# An M7 strap would end flush with the last cut under the first and last
# M8 straps, where the deck wants 11 nm of enclosure, so the M7 straps
# run on to the die edge.
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch $strap_pitch \
  -spacing [expr {$pair_step - 0.032}] -offset [strap_offset $m7_reserved $m7_pitch $core_x] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch $mesh_pitch \
  -spacing [expr {$mesh_step - 1.600}] -offset [strap_offset $m6_reserved $m6_pitch $core_y]
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch $mesh_pitch \
  -spacing [expr {$mesh_step - 1.600}] -offset [strap_offset $m7_reserved $m7_pitch $core_x]

# Cut pitches keep the V6 to V8 arrays at the spacing of the DRC deck.
# M5 to M6 is joined after pdngen (below).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The core M5 straps cross every macro and land on its M4 supply pins.
define_pdn_grid -name macros -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# A connection check at the end of pdngen runs before the M5 to M6
# vias below exist, so its warning is silenced and the grid is
# checked once they are in.
suppress_message PSM 9098
pdngen -failed_via_report $reports/failed_vias.rpt
unsuppress_message PSM 9098

# ------------------------------------------------------------------
# M5 to M6 vias
# ------------------------------------------------------------------

# pdngen wants the via's M5 enclosure inside the crossing, which a
# minimum-width M6 strap cannot hold, so it builds none. The kit's own
# single-cut via fits both straps and is placed at each crossing.
proc join_m5_m6 {net_name} {
  set net  [[ord::get_db_block] findNet $net_name]
  set via  [[ord::get_db_tech] findVia VIA56]
  set m5   {}
  set m6   {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M5 { lappend m5 $box }
        M6 { lappend m6 $box }
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set count 0
  foreach vertical $m5 {
    set x [expr {([$vertical xMin] + [$vertical xMax]) / 2}]
    foreach horizontal $m6 {
      set y [expr {([$horizontal yMin] + [$horizontal yMax]) / 2}]
      if {$x > [$horizontal xMin] && $x < [$horizontal xMax]
          && $y > [$vertical yMin] && $y < [$vertical yMax]} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  puts "power grid: $count M5 to M6 vias on $net_name"
}
join_m5_m6 VDD
join_m5_m6 VSS

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# The M7 straps that run to the die edge become pin shapes there.
# Supply pins stay on M9 alone, so those shapes are taken off again;
# the straps remain.
foreach net_name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

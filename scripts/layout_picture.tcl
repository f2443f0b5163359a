# ------------------------------------------------------------------
# layout_picture.tcl
# Picture of a layout DEF for the reports
# ------------------------------------------------------------------

if {![info exists ::env(PICTURE_DEF)] || ![file readable $::env(PICTURE_DEF)]} {
  error "layout_picture: no readable DEF in PICTURE_DEF"
}
set kit [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source flow/[expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "umtata_rpi"}]/setup.tcl

suppress_message ODB 227
suppress_message ODB 394
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $::env(PICTURE_DEF)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]

# ------------------------------------------------------------------
# Display
# ------------------------------------------------------------------

# Cells and macros only. The wires, and above all the M8 and M9 mesh,
# would hide the floorplan at this scale, and fill cells would cover
# every free site.
set options {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    lappend options [list Layers/[$layer getName] false]
  }
}
foreach control {Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names Instances/Physical/Fill\ cell} {
  lappend options [list $control false]
}
lappend options {Misc/Scale\ bar true} {Misc/Regions true}

set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set command [list save_image -area $area -resolution $resolution]
foreach option $options {
  lappend command -display_option $option
}
lappend command $::env(PICTURE_FILE)
{*}$command

# ------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------

# Drawing commands for ImageMagick, in pixels of the picture: each macro
# outlined and named as in the plan's macro table, and each placement
# region of the floorplan DEF in PICTURE_REGIONS, since the regions end
# before the clock tree is built.
if {![info exists ::env(PICTURE_OVERLAY)]} {
  return
}
set top [lindex $area 3]

proc picture_box {x0 y0 x1 y1} {
  upvar resolution resolution top top
  return [format "%.0f,%.0f %.0f,%.0f" [expr {$x0 / $resolution}] [expr {($top - $y1) / $resolution}] \
    [expr {$x1 / $resolution}] [expr {($top - $y0) / $resolution}]]
}

set lines {"font DejaVu-Sans" "font-size 40" "stroke-width 4"}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {level_slice\\?\[(\d+)} $name -> level]} {
    set label L$level
  } elseif {[regexp {u_bank(\d+)} $name -> bank]} {
    set label P$bank
  } else {
    set label [$inst getName]
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lappend lines "stroke #ffd700" "fill none" "rectangle [picture_box $x0 $y0 $x1 $y1]"
  lappend lines "stroke none" "fill #ffd700" \
    [format "text %.0f,%.0f '%s'" [expr {($x0 + 2.0) / $resolution}] [expr {($top - $y1 + 6.0) / $resolution}] $label]
}

if {[info exists ::env(PICTURE_REGIONS)]} {
  set handle [open $::env(PICTURE_REGIONS)]
  set text [read $handle]
  close $handle
  if {![regexp {REGIONS \d+ ;(.*?)END REGIONS} $text -> section]} {
    error "layout_picture: no REGIONS section in $::env(PICTURE_REGIONS)"
  }
  foreach {- name x0 y0 x1 y1} [regexp -all -inline -- {- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $section] {
    set x0 [expr {$x0 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    lappend lines "stroke #00d0ff" "fill none" "rectangle [picture_box $x0 $y0 $x1 $y1]"
    lappend lines "stroke none" "fill #00d0ff" \
      [format "text %.0f,%.0f '%s'" [expr {($x0 + 2.0) / $resolution}] [expr {($top - $y0 - 2.0) / $resolution}] $name]
  }
}

# Spare-cell clusters, one filled box over the cells of each, with a
# margin of 1 um so that they show at the documents' scale
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $extent
}
# Clusters of which a fix in metal uses a spare are drawn green.
set used_clusters [dict create]
if {[info exists ::env(PICTURE_USED)]} {
  set handle [open $::env(PICTURE_USED)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(spare_\d+)_\S+\s} $line -> cluster]} {
      dict set used_clusters $cluster 1
    }
  }
  close $handle
  if {![dict size $used_clusters]} {
    error "layout picture: no used spare in $::env(PICTURE_USED)"
  }
}
dict for {cluster extent} $clusters {
  lassign $extent x0 y0 x1 y1
  set colour [expr {[dict exists $used_clusters $cluster] ? "#40ff40" : "#ff40ff"}]
  lappend lines "stroke none" "fill $colour" "rectangle [picture_box [expr {$x0 / double($dbu) - 1.0}] \
    [expr {$y0 / double($dbu) - 1.0}] [expr {$x1 / double($dbu) + 1.0}] [expr {$y1 / double($dbu) + 1.0}]]"
}

set handle [open $::env(PICTURE_OVERLAY) w]
puts $handle [join $lines \n]
close $handle

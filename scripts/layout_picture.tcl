# ------------------------------------------------------------------
# layout_picture.tcl
# Picture of a layout DEF for the reports
# ------------------------------------------------------------------

if {![info exists ::env(PICTURE_DEF)] || ![file readable $::env(PICTURE_DEF)]} {
  error "layout_picture: no readable DEF in PICTURE_DEF"
}
set kit [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source flow/[expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "umtata_rpi"}]/setup.tcl

suppress_message ODB 227
suppress_message ODB 394
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $::env(PICTURE_DEF)

# Cells, macros, regions and the supply grid from M4 up; tracks and
# the lower metals would hide the floorplan at this scale.
set options {}
foreach layer {M1 M2 M3 V1 V2 V3} {
  lappend options [list Layers/$layer false]
}
foreach control {Tracks/Pref Tracks/Non\ Pref Misc/Instances/Names} {
  lappend options [list $control false]
}
lappend options {Misc/Scale\ bar true} {Misc/Regions true}

set command [list save_image -resolution \
  [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]]
foreach option $options {
  lappend command -display_option $option
}
lappend command $::env(PICTURE_FILE)
{*}$command

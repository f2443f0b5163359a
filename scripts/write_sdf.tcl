# ------------------------------------------------------------------
# write_sdf.tcl
# SDF of a routed layout at one corner
# ------------------------------------------------------------------

foreach name {SDF_LAYOUT SDF_SPEF SDF_CORNER SDF_FILE HANDOFF_TIMER_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdf: $name is not set"
  }
}
foreach name {SDF_LAYOUT SDF_SPEF HANDOFF_TIMER_SETTINGS} {
  if {![file readable $::env($name)]} {
    error "write_sdf: no readable file $::env($name)"
  }
}

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
suppress_message STA 1212

# ------------------------------------------------------------------
# Liberty of the corner
# ------------------------------------------------------------------

# The fast files are the slow ones of the same flavours, and the SRAM
# has one typical view, read at both corners.
set corner_tags {slow _SS_ fast _FF_}
set corner $::env(SDF_CORNER)
if {![dict exists $corner_tags $corner]} {
  error "write_sdf: unknown corner '$corner'"
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}

# ------------------------------------------------------------------
# Layout and wires
# ------------------------------------------------------------------

# A DEF needs the kit's LEF copies of the run, a database has them.
set layout $::env(SDF_LAYOUT)
if {[file extension $layout] eq ".def"} {
  suppress_message ODB 227
  suppress_message ODB 394
  read_lef $kit/lef/[file tail $tech_lef]
  foreach lef $cell_lefs {
    read_lef $kit/lef/[file tail $lef]
  }
  read_lef $kit/lef/[file tail $macro_lef]
  read_def $layout
} else {
  read_db $layout
}

# The wires are read again behind the constraints, since the timer
# prices a load set after the parasitics wrongly until they are.
read_spef $::env(SDF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SDF_SPEF)
source $::env(HANDOFF_TIMER_SETTINGS)

# ------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------

# SDF_OPTIONS carries the writer's own options from the make include,
# among them the one that gives the asynchronous clear arcs their delay.
set options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : ""}]
file mkdir [file dirname $::env(SDF_FILE)]
write_sdf -divider . -digits 3 -no_timestamp -no_version {*}$options $::env(SDF_FILE)
puts "write_sdf: $corner corner of $layout in $::env(SDF_FILE)"

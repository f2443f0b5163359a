# ------------------------------------------------------------------
# read_kit.tcl
# Kit views and wire values for every stage
# ------------------------------------------------------------------

set_thread_count $threads

# The kit's Liberty has timing groups on output pins, and its cell
# LEFs share one site; both are harmless.
suppress_message STA 1212
suppress_message ODB 227
suppress_message ODB 394

read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

# Stages from the clock tree on time the slow and fast corners together.
# The fast files are the slow ones of the same flavours, and the SRAM
# has one typical view that serves both.
if {[info exists stage_corners]} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# ------------------------------------------------------------------
# metal_route.tcl
# Stage m3: the fix's nets routed on M2 to M5
# ------------------------------------------------------------------

# Every other wire is special here, so the router leaves it as it is
# and routes only the nets of the fix, from their pins on M1, on M2 to
# M5. The result is spliced into the patched layout afterwards.
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $::env(METAL_SCRATCH_DEF)
set block [ord::get_db_block]

# The checker of the spliced layout finds end-of-line and corner
# spacing faults beside held wires that the router, which sees them as
# special, lets pass. Each such place found in an earlier round is kept
# clear on its layer here, so the router takes the fix's wire round it.
set keepouts 0
if {[file exists $results/m3_keepouts.txt]} {
  set handle [open $results/m3_keepouts.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(M\d)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)} $line -> layer x1 y1 x2 y2]} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
      incr keepouts
    }
  }
  close $handle
}
puts "metal route: $keepouts places kept clear"

set_routing_layers -signal $metal_route_layers
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M5 0.05
global_route -congestion_iterations 50 -verbose

detailed_route -output_drc $reports/m3_route.drc.rpt -droute_end_iter 64 -verbose 1

write_def $results/m3_routed.def

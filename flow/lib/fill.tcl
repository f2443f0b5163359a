# ------------------------------------------------------------------
# fill.tcl
# Stage 4_3: filler cells in every row gap
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 4_2_route
source flow/lib/open_tree_stage.tcl

# Plain fillers only, of every threshold flavour, since a gap next to
# an LVT or SLVT cell takes a filler of that implant. Decap cells
# placed after routing can come too close to the wires on M1 and M2.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db  $results/4_3_fill.odb
write_def $results/4_3_fill.def

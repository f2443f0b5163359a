# ------------------------------------------------------------------
# metal_load.tcl
# Stage m5: the spliced layout as the fix's routed database
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/read_kit.tcl
read_def $::env(METAL_SPLICED_DEF)

# The fill, taps and supply connections are release 2.1's, read back
# from the DEF, so the database goes on to the flow's final stage as
# its filled route.
write_db $results/4_3_fill.odb

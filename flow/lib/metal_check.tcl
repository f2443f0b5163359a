# ------------------------------------------------------------------
# metal_check.tcl
# Stage m4: the router's rules on the spliced layout
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
read_lef $kit/lef/[file tail $tech_lef]
foreach lef $cell_lefs {
  read_lef $kit/lef/[file tail $lef]
}
read_lef $kit/lef/[file tail $macro_lef]
read_def $::env(METAL_SPLICED_DEF)
drt::check_drc -output_file $reports/m4_spliced.drc.rpt

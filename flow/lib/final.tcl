# ------------------------------------------------------------------
# final.tcl
# Stage 5: final database, DEF, netlist and reports
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set previous_stage 4_3_fill
source flow/lib/open_tree_stage.tcl

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# A Verilog netlist cannot give a net and an instance the same name,
# and readers of the final netlist stop on it.
set block [ord::get_db_block]
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "final: net and instance [$net getName] share a name"
    incr clashes
  }
}
if {$clashes} {
  error "final: $clashes nets share a name with an instance"
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db  $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [list $tap_master FILLER*] $results/final.v

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check_placement -verbose
drt::check_drc -output_file $reports/final.drc.rpt

# The SPEF is read back, so the reports time the extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
set parasitics extracted
set stage final
source flow/lib/report.tcl
report_clock_skew > $reports/final.skew.rpt

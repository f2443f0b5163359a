# ------------------------------------------------------------------
# handoff_netlist.tcl
# Final netlists with and without physical cells
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $threads
set views $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------
# Physical cells
# ------------------------------------------------------------------

# Fill, decap and tap cells have no function, so the logic netlist
# leaves them out. The physical netlist keeps them, with the supply
# connections, for layout-versus-schematic at chip level.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]
      && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "handoff netlist: physical cells [join [lsort $physical] {, }]"

# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------

write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/$design.physical.v

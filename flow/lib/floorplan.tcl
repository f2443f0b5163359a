# ------------------------------------------------------------------
# floorplan.tcl
# Stage 1: outline, macros, pins, taps and power grid
# ------------------------------------------------------------------

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/read_kit.tcl
file mkdir $reports

read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $kit/setRC.tcl

source $block_dir/floorplan.tcl

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lib/power_grid.tcl

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def

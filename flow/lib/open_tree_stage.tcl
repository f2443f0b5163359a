# ------------------------------------------------------------------
# open_tree_stage.tcl
# Loads a stage behind the clock tree, both corners
# ------------------------------------------------------------------

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/lib/open_stage.tcl

# Trees are routed on M5 and above, not at the kit's clock wire value.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival at the registers.
# The constraints are read again once the wires are estimated, so they
# take their reference pins from the built tree.
estimate_parasitics -placement
read_sdc $sdc_file

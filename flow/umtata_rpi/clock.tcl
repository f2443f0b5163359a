# ------------------------------------------------------------------
# clock.tcl
# Clock tree plan of umtata_rpi
# ------------------------------------------------------------------

# Not yet sourced by any stage. The tree stage will follow this plan.
#
# clk_core enters at the channel beside pool bank P0, in the middle of
# the south edge. Its trunk buffers are placed by script along the
# band between the macro rows and run on M6 and M7 only (the kit rules
# give the trunk nets that range). Leaf clusters hang under the trunk,
# and the SRAM clock pins join the register tree, not a macro tree.
# clk_axi is balanced to the insertion delay of clk_core.

set clock_trunk_layers $trunk_layers
set clock_roots        {clk_core clk_axi}
set clock_buffer       BUFx12_ASAP7_75t_R
set clock_leaf_fanout  24

# ------------------------------------------------------------------
# setup.tcl
# Layout settings of the 1 GHz grade of umtata_rpi
# ------------------------------------------------------------------

# The grade is laid out with the block's own settings, and the lines
# below change only what the faster clock needs.
source flow/umtata_rpi/setup.tcl
set block_dir [file dirname [info script]]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The grade drops into the place of release 1.0, so its core and the
# start of the macro rows are release 1.0's as its floorplan derived
# them. Pins, rows and channels then land where they were.
set fixed_core        {219.402 120.960}
set fixed_west_width  58.266

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The chip's tree is balanced to release 1.0's insertion delay, which
# the port budgets count from. Its tree reads 392.1 ps of mean
# clk_core insertion at the slow corner with placement wires, where
# this tree reads about 407 ps. The trunk takes as many levels of the
# LVT twin of its buffer as bring it nearest that figure.
set clock_insertion_target_ps 392.1
set trunk_fast_buffer         BUFx12_ASAP7_75t_L

# Release 1.0's own clk_axi estimate here read 22 ps above its routed
# figure, so the clk_axi chain aims at the routed one: 376.7 ps at the
# port registers, at the slow corner.
set clock_axi_target_ps       376.7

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

# Release 1.0's clk_axi reaches its port registers at 376.7 ps at the
# slow corner, routed. The estimate of the clk_axi wires read from 1 to
# 22 ps above the routed tree, so the chain is built past the figure,
# and the final stage takes it back on extracted wires, swapping chain
# buffers to their LVT twin (about 5.5 ps each).
set clock_axi_target_ps       376.7
set axi_fast_buffer           BUFx2_ASAP7_75t_L

# The SRAM read data start the longest paths, so the SRAM clocks lead
# the registers' mean by about 25 ps. Release 1.0's lead reads 31.5 ps
# here (late arrivals, placement wires) and 26.7 ps routed. This tree
# leads by about 52 ps here without delay stages, so the SRAM clocks
# aim at release 1.0's figure. A BUFx4f stage takes about 20 ps off
# the lead, where a stage of the trunk buffer took 31 ps.
set macro_clock_lead_ps       31.5
set macro_delay_buffer        BUFx4f_ASAP7_75t_R

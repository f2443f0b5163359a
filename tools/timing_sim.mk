# ----------------------------------------------------------------
# timing_sim.mk
# Commands and options of the timed netlist runs
# ----------------------------------------------------------------

# ================================================================
# SDF
# ================================================================

# laypnr writes the arcs that its timer leaves out, the asynchronous
# clears of the synchronizers among them, with 0 delay unless it is
# told to work them out.
TIMING_SIM_SDF_OPTIONS := -compute_unused_arcs

# ================================================================
# Simulator
# ================================================================

# The runner puts the SDF triple (max or min), the SDF file and the
# violation report in place of @DELAY@, @SDF@ and @REPORT@, and adds
# the file list. The kit's cell models declare 10 ps precision, which
# would round the SDF values, so every module runs at 1 ps. Negative
# limits act, and a violation makes its flop unknown through the
# notifier. The SRAM model has no specify block and is timed at its
# pins. Each run keeps to one thread, because more threads did not
# shorten a run, and the runner starts several runs side by side.
TIMING_SIM_OPTIONS     := --timescale-override 1ns/1ps -neg_tchk -tchk_xgen -sdf_macro fakeram_256x64 \
                          --seed 1 --threads 1 --build-threads 1
TIMING_SIM_CMD         := $(SIM_CMD) $(TIMING_SIM_OPTIONS) -sdf @DELAY@:reset_timing_tb.dut=@SDF@ \
                          -tchk_report @REPORT@ --top reset_timing_tb -f

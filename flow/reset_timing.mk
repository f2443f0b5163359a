# ------------------------------------------------------------------
# reset_timing.mk
# Timed AXI4-Lite reset sweep on routed netlists
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# One routed layout: its database (or DEF), netlist, extracted wires
# and output folder, with the block whose settings name the Liberty
# and constraints, and the kit copy that a DEF is read with.
TIMING_SIM_DB       ?=
TIMING_SIM_NETLIST  ?=
TIMING_SIM_SPEF     ?=
TIMING_SIM_DIR      ?=
TIMING_SIM_BLOCK    ?= $(RST)
TIMING_SIM_KIT      ?= $(RST_DIR)/kit
TIMING_SIM_CORNERS  ?= slow fast
TIMING_SIM_CPUS     ?= $(RST_CPUS)

# Simulator runs side by side, one for each CPU
TIMING_SIM_JOBS     ?= 4

# Synchronizers whose first stage must be found in the SDF
TIMING_SIM_SYNCHRONIZERS ?= u_axi_reset

TIMING_SIM_BENCH    ?= $(RST_SRC)/tb/reset_timing_tb.sv
TIMING_SIM_SRAM     ?= $(RST_SRC)/models/fakeram_256x64.v

# rst_axi_n falls from 7.5 ns before to 0.5 ns after the edge E. Release
# 2.3 clears CTRL and SUSPEND on the third clk_axi edge after the fall,
# so the window holds four clk_axi periods. At the slow corner the clear
# comes after the engine's copy of SUSPEND for falls up to 4.0 ns before
# E, lands on E for falls 4.0 to 6.0 ns before E, where the copy is 0,
# and clears CTRL before E for earlier falls, where the word is not
# taken (3.98 and 5.98 ns at the fast corner). Each case must take both
# values of SUSPEND, or the sweep fails. Release 2.2's registers see
# their clear within setup or hold from 425 to 230 ps before a clk_axi
# edge at the slow corner (145 to 80 ps at the fast corner).
TIMING_SIM_FIRST_PS ?= -7500
TIMING_SIM_LAST_PS  ?= 500
TIMING_SIM_STEP_PS  ?= 5

# ==================================================================
# Sweep
# ==================================================================

.PHONY: timing-sim rst-timing-sim metal-timing-sim

# Each corner gets its SDF from the routed database, a copy for the
# simulator and its sweep. In the copy the synchronizers' first stages
# have no checks, since they sample an asynchronous input, and the
# second stages of the asynchronously cleared ones check their data
# only while both clears are high, since the first stage's clear
# reaches their data input while they are held clear themselves.
# Every corner runs, and any failure fails the target.
timing-sim:
	@$(foreach name,TIMING_SIM_DB TIMING_SIM_NETLIST TIMING_SIM_SPEF TIMING_SIM_DIR,\
	    $(if $($(name)),,echo "timing-sim: $(name) is not set"; exit 1;)) true
	@for file in $(TIMING_SIM_DB) $(TIMING_SIM_NETLIST) $(TIMING_SIM_SPEF) $(TIMING_SIM_BENCH) $(TIMING_SIM_SRAM); do \
	    [ -f $$file ] || { echo "timing-sim: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(TIMING_SIM_DIR)
	@python3 scripts/scan_shift/cell_models.py $(TIMING_SIM_DIR)/cells/asap7_cells.v
	@status=0; \
	for corner in $(TIMING_SIM_CORNERS); do \
	    rm -f $(TIMING_SIM_DIR)/$$corner.sdf $(TIMING_SIM_DIR)/$$corner.sim.sdf; \
	    $(GRADE_CLOCKS) FLOW_BLOCK=$(TIMING_SIM_BLOCK) FLOW_KIT=$(TIMING_SIM_KIT) FLOW_THREADS=4 \
	        SDF_LAYOUT=$(TIMING_SIM_DB) SDF_SPEF=$(TIMING_SIM_SPEF) SDF_CORNER=$$corner \
	        SDF_FILE=$(TIMING_SIM_DIR)/$$corner.sdf SDF_OPTIONS='$(TIMING_SIM_SDF_OPTIONS)' \
	        HANDOFF_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS) \
	        timeout 900 taskset -c $(TIMING_SIM_CPUS) $(PNR_CMD) scripts/write_sdf.tcl \
	        > $(TIMING_SIM_DIR)/$$corner.sdf.log 2>&1 \
	        || { tail -n 20 $(TIMING_SIM_DIR)/$$corner.sdf.log; echo "RESET-TIMING FAIL: no $$corner SDF"; exit 1; }; \
	    python3 scripts/sdf_synchronizers.py $(addprefix --require ,$(TIMING_SIM_SYNCHRONIZERS)) \
	        $(TIMING_SIM_DIR)/$$corner.sdf $(TIMING_SIM_DIR)/$$corner.sim.sdf \
	        || { echo "RESET-TIMING FAIL: no $$corner SDF for the simulator"; exit 1; }; \
	    TIMING_SIM_CMD='$(TIMING_SIM_CMD)' taskset -c $(TIMING_SIM_CPUS) \
	        python3 scripts/reset_timing/run_reset_timing.py --corner $$corner \
	        --netlist $(TIMING_SIM_NETLIST) --sdf $(TIMING_SIM_DIR)/$$corner.sim.sdf \
	        --sram-model $(TIMING_SIM_SRAM) --cells $(TIMING_SIM_DIR)/cells/asap7_cells.v \
	        --bench $(TIMING_SIM_BENCH) --out $(TIMING_SIM_DIR) --first-ps $(TIMING_SIM_FIRST_PS) \
	        --last-ps $(TIMING_SIM_LAST_PS) --step-ps $(TIMING_SIM_STEP_PS) \
	        --jobs $(TIMING_SIM_JOBS) || status=1; \
	done; \
	exit $$status

# Release 2.3 must pass. Release 2.2, whose registers take their clear
# from the asynchronous synchronizer output, shows what the sweep
# finds and fails.
rst-timing-sim:
	@$(MAKE) --no-print-directory timing-sim TIMING_SIM_DB=$(RST_PNR)/final.odb \
	    TIMING_SIM_NETLIST=$(RST_PNR)/final.v TIMING_SIM_SPEF=$(RST_PNR)/final.spef \
	    TIMING_SIM_DIR=$(RST_CHECKS)/timing_sim TIMING_SIM_BLOCK=$(RST) TIMING_SIM_KIT=$(RST_DIR)/kit \
	    TIMING_SIM_SYNCHRONIZERS="u_axi_reset u_axi_edge_reset"

metal-timing-sim:
	@$(MAKE) --no-print-directory timing-sim TIMING_SIM_DB=$(METAL_PNR)/final.odb \
	    TIMING_SIM_NETLIST=$(METAL_PNR)/final.v TIMING_SIM_SPEF=$(METAL_PNR)/final.spef \
	    TIMING_SIM_DIR=$(METAL_CHECKS)/timing_sim TIMING_SIM_BLOCK=$(METAL) TIMING_SIM_KIT=$(SPARE_DIR)/kit \
	    TIMING_SIM_SYNCHRONIZERS=u_axi_reset

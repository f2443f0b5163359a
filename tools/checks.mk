# ----------------------------------------------------------------
# checks.mk
# Simulator commands and targets of the own checks
# ----------------------------------------------------------------

# ================================================================
# Commands
# ================================================================

SIM_CMD ?= poppy sim

# The kit's cell models run without their specify blocks, whose delayed
# copies of the inputs then follow the pins. Every register and latch
# starts unknown.
CHECK_SIM_OPTIONS := -nospecify --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 4

RESET_SIM_CMD := $(SIM_CMD) $(CHECK_SIM_OPTIONS) --top reset_tb -f
SCAN_SIM_CMD  := $(SIM_CMD) $(CHECK_SIM_OPTIONS) --top scan_tb -f

CHECKS_DIR := build/checks

# ================================================================
# Inputs
# ================================================================

# The RTL always runs. The netlists add the gate-level view, where an
# unknown is not hidden by the if and case semantics of the RTL.
RESET_SIM_NETLISTS ?= $(wildcard build/synth/umtata_rpi.v)

# Empty means the newest netlist or DEF under build/pnr, and the
# stitching report build/pnr/reports/scan_chains.rpt.
SCAN_NETLIST ?=
SCAN_REPORT  ?=

# Empty means the synthesized netlist and the newest netlist or DEF
# under build/pnr.
SLVT_NETLISTS ?=

# ================================================================
# Targets
# ================================================================

.PHONY: reset-sim scan-sim slvt-share

reset-sim:
	RESET_SIM_CMD='$(RESET_SIM_CMD)' bash scripts/reset_sim/run_reset_sim.sh \
	    $(CHECKS_DIR)/reset_sim $(RESET_SIM_NETLISTS)

scan-sim:
	SCAN_SIM_CMD='$(SCAN_SIM_CMD)' python3 scripts/scan_shift/scan_shift.py \
	    --out $(CHECKS_DIR)/scan_sim \
	    $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) $(if $(SCAN_REPORT),--report $(SCAN_REPORT))

slvt-share:
	@inputs='$(SLVT_NETLISTS)'; \
	if [ -z "$$inputs" ]; then \
	    inputs="build/synth/umtata_rpi.v $$(ls -t build/pnr/*.v build/pnr/*.def 2>/dev/null | head -n 1)"; \
	fi; \
	status=0; \
	for netlist in $$inputs; do python3 scripts/slvt_share.py $$netlist || status=1; done; \
	exit $$status

# ================================================================
# Timed netlist runs
# ================================================================

include tools/timing_sim.mk

# ------------------------------------------------------------------
# metal_checks.mk
# Own checks of release 2.2 and their faulty copy
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

METAL               ?= $(TOP)_1ghz_metal
METAL_DIR           ?= build/1ghz_metal
METAL_PNR           ?= $(METAL_DIR)/pnr
METAL_CHECKS        ?= $(METAL_DIR)/checks
USED_SPARES         ?= $(METAL_PNR)/used_spares.txt

# Release 2.2 keeps release 2.1's cells, so the cell breakdown holds it
# against the grade's synthesis. The floorplan check takes release
# 2.1's kit with release 2.2's block settings.
METAL_SYNTH_NETLIST ?= $(GRADE_DIR)/synth/$(TOP).v
METAL_KIT           ?= $(SPARE_DIR)/kit
METAL_CHECK_BLOCK   ?= $(METAL)

# The three checks with the list of used spares, on a DEF and its
# netlist. The list goes to the floorplan check as CHECK_USED_SPARES,
# and never as USED_SPARES, so that release 2.1's checks stay without it.
metal_floorplan_check = env FLOW_BLOCK=$(METAL_CHECK_BLOCK) FLOW_KIT=$(METAL_KIT) CHECK_DEF=$(1) \
                        CHECK_USED_SPARES=$(USED_SPARES) timeout 600 $(OPENROAD_CMD) scripts/check_floorplan.tcl
metal_scan_sim        = env SCAN_SIM_CMD='$(SCAN_SIM_CMD)' $(PYTHON) scripts/scan_shift/scan_shift.py --out $(1) \
                        --netlist $(2) --report $(METAL_PNR)/reports/scan_chains.rpt --used-spares $(USED_SPARES)
metal_cell_breakdown  = $(PYTHON) scripts/cell_breakdown.py --synth $(METAL_SYNTH_NETLIST) --def $(1) \
                        --used-spares $(USED_SPARES)

# A check without its list would judge release 2.2 as release 2.1.
metal_list_present    = test -n "$(USED_SPARES)" && test -f "$(USED_SPARES)" \
                        || { echo "$@: no list of used spares $(USED_SPARES)"; exit 1; }

# ==================================================================
# Own checks
# ==================================================================

.PHONY: metal-check-floorplan metal-scan-sim metal-cell-breakdown metal-fault-checks

# The fix changes metal alone, so release 2.1's floorplan and placement
# stand, and only the final DEF is read.
metal-check-floorplan:
	@$(metal_list_present)
	@mkdir -p $(METAL_CHECKS)
	@$(call metal_floorplan_check,$(METAL_PNR)/final.def) > $(METAL_CHECKS)/check_final.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan|Error)' $(METAL_CHECKS)/check_final.log; \
	exit $$status

metal-scan-sim:
	@$(metal_list_present)
	$(call metal_scan_sim,$(METAL_CHECKS)/scan_sim,$(METAL_PNR)/final.v)

metal-cell-breakdown:
	@$(metal_list_present)
	$(call metal_cell_breakdown,$(METAL_PNR)/final.def)

# ==================================================================
# Checks seen to fail
# ==================================================================

# The copy moves one input of a spare gate that the list leaves out
# (METAL_FAULT_SPARE, or else the first by name) from its tie net to
# the D net of the nearest functional flop, and each of the three
# checks must then fail and name that gate. The copy is made afresh on
# every run, so that a copy left half written is never taken.
METAL_FAULT_COPY  ?= $(METAL_CHECKS)/fault_copy
METAL_FAULT_SPARE ?=

metal-fault-checks:
	@$(metal_list_present)
	@rm -rf $(METAL_FAULT_COPY)
	@mkdir -p $(METAL_FAULT_COPY)
	@$(PYTHON) scripts/spare_fault_copy.py --def $(METAL_PNR)/final.def --netlist $(METAL_PNR)/final.v \
	    --used-spares $(USED_SPARES) $(if $(METAL_FAULT_SPARE),--spare $(METAL_FAULT_SPARE)) \
	    --out $(METAL_FAULT_COPY) > $(METAL_FAULT_COPY)/fault_copy.log 2>&1; status=$$?; \
	cat $(METAL_FAULT_COPY)/fault_copy.log; \
	exit $$status
	@set -- $$(sed -n 's/^spare_fault_copy: \(spare_[0-9a-z_]*\) \([A-Z0-9]*\) moved .*/\1 \2/p' \
	    $(METAL_FAULT_COPY)/fault_copy.log); \
	spare=$$1; pin=$$2; \
	if [ -z "$$spare" ] || [ -z "$$pin" ] || [ ! -s $(METAL_FAULT_COPY)/final.def ] || [ ! -s $(METAL_FAULT_COPY)/final.v ]; then \
	    echo "metal-fault-checks: FAIL, no faulty copy in $(METAL_FAULT_COPY)"; \
	    exit 1; \
	fi; \
	status=0; \
	expect_failure() { \
	    name=$$1; pattern=$$2; shift 2; \
	    "$$@" > $(METAL_FAULT_COPY)/$$name.log 2>&1; code=$$?; \
	    said=$$(grep -E -m 1 "$$pattern" $(METAL_FAULT_COPY)/$$name.log); \
	    if [ $$code -ne 0 ] && [ -n "$$said" ]; then \
	        echo "metal-fault-checks: $$name fails as expected, exit $$code: $$said"; \
	    else \
	        echo "metal-fault-checks: $$name does not fail as expected, exit $$code"; \
	        tail -n 5 $(METAL_FAULT_COPY)/$$name.log; \
	        status=1; \
	    fi; \
	}; \
	expect_failure check_floorplan "^FAIL  spare_cells .*$$spare $$pin on [^ ]+, not driven by a tie cell" \
	    $(call metal_floorplan_check,$(METAL_FAULT_COPY)/final.def); \
	expect_failure scan_sim "^scan-sim error: spare $$spare has $$pin on [^ ]+, not driven by a tie cell" \
	    $(call metal_scan_sim,$(METAL_FAULT_COPY)/scan_sim,$(METAL_FAULT_COPY)/final.v); \
	expect_failure cell_breakdown "^cell_breakdown: FAIL, .*unlisted spare cells with a live pin, .*$$spare \($$pin on " \
	    $(call metal_cell_breakdown,$(METAL_FAULT_COPY)/final.def); \
	if [ $$status -eq 0 ]; then \
	    echo "metal-fault-checks: PASS, the three checks fail on $$spare with its $$pin on a functional net"; \
	else \
	    echo "metal-fault-checks: FAIL"; \
	fi; \
	exit $$status

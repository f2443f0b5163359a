# ------------------------------------------------------------------
# spare_checks.mk
# Own checks of release 2.1 and their faulty copy
# ------------------------------------------------------------------

# ==================================================================
# Own checks
# ==================================================================

.PHONY: spare-check-floorplan spare-check-placement spare-scan-sim spare-cell-breakdown spare-fault-checks

# Floorplan and placement alone, for a build that stops at placement
spare-check-placement:
	@$(SPARE_MAKE) check-floorplan LOG_DIR=$(SPARE_CHECKS)

# The floorplan check reads release 2.1's floorplan and placement, and
# then the final DEF.
spare-check-floorplan:
	@$(SPARE_MAKE) check-floorplan LOG_DIR=$(SPARE_CHECKS)
	@mkdir -p $(SPARE_CHECKS)
	@FLOW_BLOCK=$(SPARE) FLOW_KIT=$(SPARE_DIR)/kit CHECK_DEF=$(SPARE_PNR)/final.def \
	    timeout 600 $(OPENROAD_CMD) scripts/check_floorplan.tcl > $(SPARE_CHECKS)/check_final.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan|Error)' $(SPARE_CHECKS)/check_final.log; \
	exit $$status

spare-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(SPARE_CHECKS) \
	    SCAN_NETLIST=$(SPARE_PNR)/final.v SCAN_REPORT=$(SPARE_PNR)/reports/scan_chains.rpt

spare-cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --synth $(GRADE_DIR)/synth/$(TOP).v --def $(SPARE_PNR)/final.def

# ==================================================================
# Checks seen to fail
# ==================================================================

# The copy moves the D pin of one spare flop from its tie-low net to
# the D net of the nearest functional flop, and each of the three
# checks must then fail and name that flop. The copy is made afresh
# on every run, so that a copy left half written is never taken.
SPARE_FAULT_COPY  = $(SPARE_CHECKS)/fault_copy
SPARE_FAULT_FLOP  = spare_000_flop_0

spare-fault-checks:
	@rm -rf $(SPARE_FAULT_COPY)
	$(PYTHON) scripts/spare_fault_copy.py --def $(SPARE_PNR)/final.def --netlist $(SPARE_PNR)/final.v \
	    --flop $(SPARE_FAULT_FLOP) --out $(SPARE_FAULT_COPY)
	@status=0; \
	expect_failure() { \
	    name=$$1; pattern=$$2; shift 2; \
	    "$$@" > $(SPARE_FAULT_COPY)/$$name.log 2>&1; code=$$?; \
	    said=$$(grep -E -m 1 "$$pattern" $(SPARE_FAULT_COPY)/$$name.log); \
	    if [ $$code -ne 0 ] && [ -n "$$said" ]; then \
	        echo "spare-fault-checks: $$name fails as expected, exit $$code: $$said"; \
	    else \
	        echo "spare-fault-checks: $$name does not fail as expected, exit $$code"; \
	        tail -n 5 $(SPARE_FAULT_COPY)/$$name.log; \
	        status=1; \
	    fi; \
	}; \
	expect_failure check_floorplan '^FAIL  spare_cells .*$(SPARE_FAULT_FLOP) D not on a tie-low net' \
	    env FLOW_BLOCK=$(SPARE) FLOW_KIT=$(SPARE_DIR)/kit CHECK_DEF=$(SPARE_FAULT_COPY)/final.def \
	    timeout 600 $(OPENROAD_CMD) scripts/check_floorplan.tcl; \
	expect_failure scan_sim '^scan-sim error: spare flop $(SPARE_FAULT_FLOP) has D on ' \
	    $(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(SPARE_FAULT_COPY) \
	    SCAN_NETLIST=$(SPARE_FAULT_COPY)/final.v SCAN_REPORT=$(SPARE_PNR)/reports/scan_chains.rpt; \
	expect_failure cell_breakdown '^cell_breakdown: FAIL, .*spare flops .*for example $(SPARE_FAULT_FLOP) \(D\)' \
	    $(PYTHON) scripts/cell_breakdown.py --synth $(GRADE_DIR)/synth/$(TOP).v --def $(SPARE_FAULT_COPY)/final.def; \
	if [ $$status -eq 0 ]; then \
	    echo "spare-fault-checks: PASS, the three checks fail on $(SPARE_FAULT_FLOP) with its D on a functional net"; \
	else \
	    echo "spare-fault-checks: FAIL"; \
	fi; \
	exit $$status

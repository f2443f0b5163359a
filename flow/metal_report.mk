# ------------------------------------------------------------------
# metal_report.mk
# Spare report of release 2.2 and its probe
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# A fix in metal keeps release 2.1's cells, placement and regions, so
# the dump reads release 2.1's kit and the regions come from release
# 2.1's floorplan.
METAL_PNR             ?= build/1ghz_metal/pnr
METAL_HANDOFF         ?= build/1ghz_metal/handoff
METAL_CHECKS          ?= build/1ghz_metal/checks
METAL_REPORT_DEF      ?= $(METAL_PNR)/final.def
METAL_REPORT_USED     ?= $(METAL_PNR)/used_spares.txt
METAL_REPORT_REGIONS  ?= $(SPARE_PNR)/1_floorplan.def
METAL_REPORT_KIT      ?= $(SPARE_DIR)/kit
METAL_REPORT_BLOCK    ?= $(METAL)
METAL_REPORT_CPUS     ?= $(METAL_CPUS)
METAL_REPORT          := $(METAL_CHECKS)/$(TOP).spares.rpt
METAL_REPORT_WORK     := $(METAL_CHECKS)/spare_report
METAL_HANDOFF_REPORT  := $(METAL_HANDOFF)/$(TOP).spares.rpt
METAL_HANDOFF_WORK    := $(METAL_HANDOFF)/work/spare_report
METAL_PROBE_DIR       := $(METAL_CHECKS)/report_probe

# Cell dump of a DEF, $(1), into $(2). A failed read leaves no dump,
# so the report that follows fails on it.
metal_dump = SPARE_REPORT_DEF=$(1) SPARE_REPORT_DUMP=$(2) FLOW_KIT=$(METAL_REPORT_KIT) FLOW_BLOCK=$(METAL_REPORT_BLOCK) \
    timeout 600 taskset -c $(METAL_REPORT_CPUS) $(OPENROAD_CMD) scripts/spare_report.tcl > $(2:.txt=.log) 2>&1 \
    || { tail -n 5 $(2:.txt=.log); rm -f $(2); }

# Report of dump $(1) with used list $(2) into $(3)
metal_report = taskset -c $(METAL_REPORT_CPUS) $(PYTHON) scripts/spare_report.py --dump $(1) \
    --regions $(METAL_REPORT_REGIONS) --used $(2) --out $(3)

# ==================================================================
# Report and probe
# ==================================================================

.PHONY: metal-report metal-report-probe

metal-report:
	@mkdir -p $(METAL_REPORT_WORK)
	@rm -f $(METAL_REPORT) $(METAL_REPORT_WORK)/cells.txt
	@$(call metal_dump,$(METAL_REPORT_DEF),$(METAL_REPORT_WORK)/cells.txt)
	@$(call metal_report,$(METAL_REPORT_WORK)/cells.txt,$(METAL_REPORT_USED),$(METAL_REPORT))

# In the hand-off, the report follows the rule report's gate like every
# view. The used list is a prerequisite because the hand-off's input
# sum does not cover it.
$(METAL_HANDOFF_REPORT): $(HANDOFF_GATE) scripts/spare_report.tcl scripts/spare_report.py $(METAL_REPORT_USED)
	$(handoff_gate)
	@mkdir -p $(METAL_HANDOFF_WORK)
	@rm -f $(METAL_HANDOFF_WORK)/cells.txt
	@$(call metal_dump,$(METAL_REPORT_DEF),$(METAL_HANDOFF_WORK)/cells.txt)
	@$(call metal_report,$(METAL_HANDOFF_WORK)/cells.txt,$(METAL_REPORT_USED),$@.partial) && mv $@.partial $@

# The probe leaves the first used spare out of a copy of the used list,
# and the report on the copy must fail on that spare as connected but
# not listed.
metal-report-probe:
	@mkdir -p $(METAL_PROBE_DIR)
	@rm -f $(METAL_PROBE_DIR)/cells.txt $(METAL_PROBE_DIR)/used_spares.txt $(METAL_PROBE_DIR)/$(TOP).spares.rpt
	@$(call metal_dump,$(METAL_REPORT_DEF),$(METAL_PROBE_DIR)/cells.txt)
	@spare=$$(awk '!/^#/ && NF == 4 { print $$1; exit }' $(METAL_REPORT_USED)); \
	if [ -z "$$spare" ]; then \
	    echo "metal-report-probe: FAIL, no used spare in $(METAL_REPORT_USED) to leave out"; \
	    exit 1; \
	fi; \
	grep -v -E "^$$spare[[:space:]]" $(METAL_REPORT_USED) > $(METAL_PROBE_DIR)/used_spares.txt; \
	report=$(METAL_PROBE_DIR)/$(TOP).spares.rpt; \
	$(call metal_report,$(METAL_PROBE_DIR)/cells.txt,$(METAL_PROBE_DIR)/used_spares.txt,$$report) > /dev/null; \
	status=$$?; \
	grep -E '^FAIL +left_tied ' $$report; \
	tail -n 1 $$report; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL +left_tied .*[ ;]$$spare \(" $$report; then \
	    echo "metal-report-probe: PASS, the report fails on $$spare, connected but left out of the used list"; \
	else \
	    echo "metal-report-probe: FAIL, the report does not fail on $$spare left out of the used list"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------
# spare_report.mk
# Spare report of release 2.1 and its probe
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

SPARE_REPORT          := $(SPARE_HANDOFF)/$(TOP).spares.rpt
SPARE_REPORT_DEF      ?= $(SPARE_PNR)/final.def
SPARE_REPORT_REGIONS  ?= $(SPARE_PNR)/1_floorplan.def
SPARE_REPORT_CPUS     ?= $(SPARE_CPUS)
SPARE_REPORT_WORK     := $(SPARE_HANDOFF)/work/spare_report
SPARE_PROBE_DIR       := $(SPARE_CHECKS)/report_probe
SPARE_PROBE_REGION    := west

# Cell dump of a DEF, $(1), into $(2). A failed read leaves no dump,
# so the report that follows fails on it.
spare_dump = SPARE_REPORT_DEF=$(1) SPARE_REPORT_DUMP=$(2) FLOW_KIT=$(SPARE_DIR)/kit FLOW_BLOCK=$(SPARE) \
    timeout 600 taskset -c $(SPARE_REPORT_CPUS) $(OPENROAD_CMD) scripts/spare_report.tcl > $(2:.txt=.log) 2>&1 \
    || { tail -n 5 $(2:.txt=.log); rm -f $(2); }

spare_report = taskset -c $(SPARE_REPORT_CPUS) $(PYTHON) scripts/spare_report.py --dump $(1) \
    --regions $(SPARE_REPORT_REGIONS) --out $(2)

# ==================================================================
# Report and probe
# ==================================================================

.PHONY: spare-report spare-report-probe

spare-report:
	@mkdir -p $(SPARE_REPORT_WORK)
	@rm -f $(SPARE_REPORT) $(SPARE_REPORT_WORK)/cells.txt
	@$(call spare_dump,$(SPARE_REPORT_DEF),$(SPARE_REPORT_WORK)/cells.txt)
	@$(call spare_report,$(SPARE_REPORT_WORK)/cells.txt,$(SPARE_REPORT))

# In the hand-off, the report follows the rule report's gate like every
# view, and goes into the hand-off's sums.
$(SPARE_REPORT): $(HANDOFF_GATE) scripts/spare_report.tcl scripts/spare_report.py
	$(handoff_gate)
	@mkdir -p $(SPARE_REPORT_WORK)
	@rm -f $(SPARE_REPORT_WORK)/cells.txt
	@$(call spare_dump,$(SPARE_REPORT_DEF),$(SPARE_REPORT_WORK)/cells.txt)
	@$(call spare_report,$(SPARE_REPORT_WORK)/cells.txt,$@.partial) && mv $@.partial $@

# The probe takes every spare cluster of one region out of a copy of
# the final DEF, and the report on the copy must fail on that region.
spare-report-probe:
	@mkdir -p $(SPARE_PROBE_DIR)
	@rm -f $(SPARE_PROBE_DIR)/*.txt $(SPARE_PROBE_DIR)/final.def $(SPARE_PROBE_DIR)/$(TOP).spares.rpt
	@$(call spare_dump,$(SPARE_REPORT_DEF),$(SPARE_PROBE_DIR)/layout_cells.txt)
	@taskset -c $(SPARE_REPORT_CPUS) $(PYTHON) scripts/spare_report.py --dump $(SPARE_PROBE_DIR)/layout_cells.txt \
	    --regions $(SPARE_REPORT_REGIONS) --drop-region $(SPARE_PROBE_REGION) \
	    --def $(SPARE_REPORT_DEF) --copy $(SPARE_PROBE_DIR)/final.def
	@$(call spare_dump,$(SPARE_PROBE_DIR)/final.def,$(SPARE_PROBE_DIR)/probe_cells.txt)
	@report=$(SPARE_PROBE_DIR)/$(TOP).spares.rpt; \
	$(call spare_report,$(SPARE_PROBE_DIR)/probe_cells.txt,$$report) > /dev/null; status=$$?; \
	grep -E '^FAIL +$(SPARE_PROBE_REGION) ' $$report; \
	tail -n 1 $$report; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL +$(SPARE_PROBE_REGION) ' $$report; then \
	    echo "spare-report-probe: PASS, the report fails on $(SPARE_PROBE_REGION) without its spare clusters"; \
	else \
	    echo "spare-report-probe: FAIL, the report does not fail on $(SPARE_PROBE_REGION) without its spare clusters"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------
# handoff.mk
# Rule report, clock report and hand-off views
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

HANDOFF_DIR         ?= build/handoff
HANDOFF_DB          ?= $(FLOW_RESULTS)/final.odb
HANDOFF_GDS         ?= $(FLOW_RESULTS)/final.gds
HANDOFF_PARASITICS  ?= $(FLOW_RESULTS)/final.spef
HANDOFF_THREADS     ?= 4
HANDOFF_CPUS        ?= 8-11
HANDOFF_CORNERS     := slow typical fast

# The two report targets read whatever layout is there and fail on a
# missing one. Either reads another layout when given one, for example
# RULE_INPUT=build/pnr/2_place.odb before routing. The clock report
# estimates the wires of a layout other than the final one.
RULE_INPUT          ?= $(HANDOFF_DB)
CLOCK_INPUT         ?= $(HANDOFF_DB)
CLOCK_SPEF          ?= $(if $(filter $(HANDOFF_DB),$(CLOCK_INPUT)),$(HANDOFF_PARASITICS))
CLOCK_CORNERS       ?= slow fast

HANDOFF_LOGS        := $(HANDOFF_DIR)/logs
HANDOFF_WORK        := $(HANDOFF_DIR)/work
HANDOFF_SPEF        := $(HANDOFF_DIR)/$(FLOW_DESIGN).spef
HANDOFF_SDC         := $(HANDOFF_WORK)/$(FLOW_DESIGN).views.sdc

HANDOFF_VIEWS       := $(addprefix $(HANDOFF_DIR)/$(FLOW_DESIGN),.gds .lef .v .physical.v .spef) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_DESIGN).$(corner).lib) \
                       $(patsubst constraints/%,$(HANDOFF_DIR)/sdc/%,$(wildcard constraints/$(FLOW_DESIGN).*.sdc))
HANDOFF_REPORTS     := $(addprefix $(HANDOFF_DIR)/$(FLOW_DESIGN),.rules.rpt .clocks.rpt)
HANDOFF_SCRIPTS     := flow/$(FLOW_DESIGN)/setup.tcl $(KIT_RULES)

# One session of the router's tool, pinned to HANDOFF_CPUS, with its
# log: script, log name, environment.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(3) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) timeout 1800 taskset -c $(HANDOFF_CPUS) $(PNR_CMD) $(1) \
	    > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# ==================================================================
# Rule report
# ==================================================================

# The report is printed and kept in the log folder whether it passes
# or not. A failed or broken run fails the recipe, and only a passing
# report is copied to the hand-off: layout, copy or nothing.
RULE_REPORT := $(HANDOFF_LOGS)/rule_report.rpt

define rule_report
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(RULE_REPORT)
	@status=0; \
	RULE_INPUT=$(1) RULE_REPORT=$(RULE_REPORT) FLOW_THREADS=$(HANDOFF_THREADS) timeout 1800 \
	    taskset -c $(HANDOFF_CPUS) $(PNR_CMD) scripts/rule_report.tcl \
	    > $(HANDOFF_LOGS)/rule_report.log 2>&1 || status=$$?; \
	if [ -s $(RULE_REPORT) ]; then cat $(RULE_REPORT); fi; \
	if [ $$status -ne 0 ]; then \
	    grep -q '^rule_report: FAIL' $(RULE_REPORT) 2>/dev/null || tail -n 20 $(HANDOFF_LOGS)/rule_report.log; \
	    exit 1; \
	fi
	$(if $(2),cp $(RULE_REPORT) $(2))
endef

rule-report:
	$(call rule_report,$(RULE_INPUT))

$(HANDOFF_DIR)/$(FLOW_DESIGN).rules.rpt: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) scripts/rule_report.tcl
	$(call rule_report,$(HANDOFF_DB),$@)

# ==================================================================
# Clock report
# ==================================================================

# One session a corner: layout, SPEF or nothing, report file.
define clock_report
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(dir $(3))
	@rm -f $(3)
	@for corner in $(CLOCK_CORNERS); do \
	    CLOCK_INPUT=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(HANDOFF_WORK)/clocks.$$corner.rpt FLOW_THREADS=$(HANDOFF_THREADS) timeout 1800 \
	        taskset -c $(HANDOFF_CPUS) $(PNR_CMD) scripts/clock_report.tcl \
	        > $(HANDOFF_LOGS)/clock_report.$$corner.log 2>&1 \
	        || { cat $(HANDOFF_WORK)/clocks.$$corner.rpt 2>/dev/null; \
	             tail -n 20 $(HANDOFF_LOGS)/clock_report.$$corner.log; exit 1; }; \
	    cat $(HANDOFF_WORK)/clocks.$$corner.rpt >> $(3); echo >> $(3); \
	done
	@cat $(3)
endef

clock-report:
	$(call clock_report,$(CLOCK_INPUT),$(CLOCK_SPEF),$(HANDOFF_LOGS)/clock_report.rpt)

$(HANDOFF_DIR)/$(FLOW_DESIGN).clocks.rpt: $(HANDOFF_DB) $(HANDOFF_SPEF) $(FLOW_SDC) \
    $(HANDOFF_SCRIPTS) scripts/clock_report.tcl
	$(call clock_report,$(HANDOFF_DB),$(HANDOFF_SPEF),$@)

# ==================================================================
# Views
# ==================================================================

$(HANDOFF_DIR)/$(FLOW_DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(FLOW_DESIGN).v $(HANDOFF_DIR)/$(FLOW_DESIGN).physical.v &: $(HANDOFF_DB) \
    $(HANDOFF_SCRIPTS) flow/lib/handoff_netlist.tcl
	$(call handoff_session,flow/lib/handoff_netlist.tcl,netlist)

$(HANDOFF_DIR)/$(FLOW_DESIGN).lef: $(HANDOFF_DB) $(HANDOFF_SCRIPTS) flow/lib/handoff_abstract.tcl
	$(call handoff_session,flow/lib/handoff_abstract.tcl,abstract)

# The kit has one set of extraction rules, so the final stage's one
# SPEF serves the slow, typical and fast views.
$(HANDOFF_SPEF): $(HANDOFF_PARASITICS)
	@mkdir -p $(@D)
	cp $< $@

# The timing views read the functional constraints without their
# driving cells, which a timing model would add to every input arc.
$(HANDOFF_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $< > $@

$(HANDOFF_DIR)/$(FLOW_DESIGN).%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
    $(HANDOFF_SCRIPTS) flow/lib/handoff_timing.tcl
	$(call handoff_session,flow/lib/handoff_timing.tcl,timing_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$(HANDOFF_SPEF))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

# ==================================================================
# Targets
# ==================================================================

.PHONY: rule-report clock-report handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_DIR)/SHA256SUMS

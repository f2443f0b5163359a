# ------------------------------------------------------------------
# handoff.mk
# Rule report, clock report and hand-off views
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

HANDOFF_DIR         ?= build/handoff
HANDOFF_DB          ?= $(FLOW_RESULTS)/final.odb
HANDOFF_DEF         ?= $(FLOW_RESULTS)/final.def
HANDOFF_GDS         ?= $(FLOW_RESULTS)/final.gds
HANDOFF_PARASITICS  ?= $(FLOW_RESULTS)/final.spef
HANDOFF_THREADS     ?= 4
HANDOFF_CPUS        ?= 8-11
HANDOFF_CORNERS     := slow typical fast
HANDOFF_MODES       := $(patsubst constraints/$(FLOW_DESIGN).%.sdc,%,$(wildcard constraints/$(FLOW_DESIGN).*.sdc))
STA_CMD             ?= sta -no_init -no_splash -exit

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
HANDOFF_LEF         := $(HANDOFF_DIR)/$(FLOW_DESIGN).lef
HANDOFF_NETLIST     := $(HANDOFF_DIR)/$(FLOW_DESIGN).v
HANDOFF_RULES       := $(HANDOFF_DIR)/$(FLOW_DESIGN).rules.rpt
HANDOFF_LIBS        := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_DESIGN).$(corner).lib)
HANDOFF_SDCS        := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(FLOW_DESIGN).$(mode).sdc)

HANDOFF_VIEWS       := $(addprefix $(HANDOFF_DIR)/$(FLOW_DESIGN),.gds .lef .v .physical.v .spef) $(HANDOFF_LIBS) \
                       $(HANDOFF_SDCS)
# A layout may add reports of its own, built by rules of its own.
HANDOFF_EXTRA_REPORTS ?=
HANDOFF_REPORTS     := $(HANDOFF_RULES) $(HANDOFF_DIR)/$(FLOW_DESIGN).clocks.rpt $(HANDOFF_EXTRA_REPORTS)
HANDOFF_CHECKED     := $(HANDOFF_WORK)/lef.checked \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/liberty.$(corner).checked) \
                       $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc.$(mode).checked)
HANDOFF_SCRIPTS     := $(SETUP_FILES)
HANDOFF_OUTPUTS      = $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_CHECKED) $(HANDOFF_DIR)/SHA256SUMS

# One session of the router's tool, pinned to HANDOFF_CPUS, with its
# log and run time: script, log name, environment.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(3) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_WORK=$(HANDOFF_WORK) /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_LOGS)/$(2).time \
	    timeout 1800 taskset -c $(HANDOFF_CPUS) $(PNR_CMD) $(1) \
	    > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@echo "$(2): $$(cat $(HANDOFF_LOGS)/$(2).time)"
endef

# ==================================================================
# Inputs
# ==================================================================

# The views are made from the final database as it stands, and never
# rebuild it. A sum over the inputs stands in for their dates, so that
# make does not follow them back into the layout stages. A missing
# input or a new sum clears every view of the previous database.
HANDOFF_INPUTS      := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_PARASITICS) $(KIT_RULES) \
                       $(FLOW_KIT)/lef/$(TECH_LEF_NAME)
HANDOFF_STAMP       := $(HANDOFF_WORK)/inputs.sum

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@missing=""; \
	for input in $(HANDOFF_INPUTS); do [ -s $$input ] || missing="$$missing $$input"; done; \
	if [ -n "$$missing" ]; then \
	    rm -f $(HANDOFF_OUTPUTS) $@; \
	    echo "handoff: missing input$$missing, so no view is built" >&2; \
	    exit 1; \
	fi; \
	sum=$$(sha256sum $(HANDOFF_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	    rm -f $(HANDOFF_OUTPUTS); \
	    echo $$sum > $@; \
	fi

# ==================================================================
# Rule report
# ==================================================================

# The report is printed and kept in the log folder whether it passes
# or not. A failed or broken run fails the recipe, and only a passing
# report is copied to the hand-off: layout, copy or nothing.
RULE_REPORT := $(HANDOFF_LOGS)/rule_report.rpt

define rule_report
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(RULE_REPORT) $(2)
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

# The passing rule report gates every view: each recipe below starts
# by reading its verdict, and a new run of the report first clears
# every view.
$(HANDOFF_RULES): $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS) scripts/rule_report.tcl
	@rm -f $(HANDOFF_OUTPUTS)
	$(call rule_report,$(HANDOFF_DB),$@)

HANDOFF_GATE := $(HANDOFF_STAMP) $(HANDOFF_RULES)

define handoff_gate
	@grep -qx 'rule_report: PASS' $(HANDOFF_RULES) \
	    || { echo "handoff: $(HANDOFF_RULES) holds no passing rule report" >&2; exit 1; }
	@mkdir -p $(@D)
endef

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

$(HANDOFF_DIR)/$(FLOW_DESIGN).clocks.rpt: $(HANDOFF_GATE) $(HANDOFF_SPEF) $(FLOW_SDC) \
    $(HANDOFF_SCRIPTS) scripts/clock_report.tcl
	$(handoff_gate)
	$(call clock_report,$(HANDOFF_DB),$(HANDOFF_SPEF),$@)

# ==================================================================
# Views
# ==================================================================

$(HANDOFF_DIR)/$(FLOW_DESIGN).gds: $(HANDOFF_GATE)
	$(handoff_gate)
	cp $(HANDOFF_GDS) $@

# Each mode's constraints are written by the timer from the routed
# netlist, with the reference register of every port budget resolved,
# so that the chip reads them without the helper script.
$(HANDOFF_DIR)/sdc/$(FLOW_DESIGN).%.sdc: constraints/$(FLOW_DESIGN).%.sdc $(HANDOFF_GATE) $(HANDOFF_NETLIST) \
    $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS) flow/lib/handoff_sdc.tcl
	$(handoff_gate)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    timeout 1200 taskset -c $(HANDOFF_CPUS) $(STA_CMD) -threads $(HANDOFF_THREADS) flow/lib/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	@grep '^handoff sdc:' $(HANDOFF_LOGS)/sdc_$*.log

$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(FLOW_DESIGN).physical.v &: $(HANDOFF_GATE) \
    $(HANDOFF_SCRIPTS) flow/lib/handoff_netlist.tcl
	$(handoff_gate)
	$(call handoff_session,flow/lib/handoff_netlist.tcl,netlist)

$(HANDOFF_LEF): $(HANDOFF_GATE) $(HANDOFF_SCRIPTS) flow/lib/handoff_abstract.tcl
	$(handoff_gate)
	$(call handoff_session,flow/lib/handoff_abstract.tcl,abstract)

# The kit has one set of extraction rules, so the final stage's one
# SPEF serves the slow, typical and fast views.
$(HANDOFF_SPEF): $(HANDOFF_GATE)
	$(handoff_gate)
	cp $(HANDOFF_PARASITICS) $@

# The timing views read the functional constraints without their
# driving cells, which a timing model would add to every input arc.
$(HANDOFF_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $< > $@

# The router's own timer settings for the models are kept in tools/.
HANDOFF_TIMER_SETTINGS ?= tools/timing_model.tcl

$(HANDOFF_DIR)/$(FLOW_DESIGN).%.lib: $(HANDOFF_GATE) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
    $(HANDOFF_SCRIPTS) $(wildcard $(HANDOFF_TIMER_SETTINGS)) flow/lib/handoff_timing.tcl
	$(handoff_gate)
	$(call handoff_session,flow/lib/handoff_timing.tcl,timing_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) \
	    HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS))

# ==================================================================
# View checks
# ==================================================================

# The abstract is read into the router over an empty die and held
# against the floorplan, the final DEF and the interface specification:
# abstract, DEF, work folder.
define check_lef
	@mkdir -p $(HANDOFF_LOGS) $(3)
	@CHECK_LEF=$(1) CHECK_DEF=$(2) CHECK_WORK=$(3) FLOW_THREADS=$(HANDOFF_THREADS) \
	    timeout 600 taskset -c $(HANDOFF_CPUS) $(PNR_CMD) scripts/check_lef.tcl \
	    > $(3)/check_lef.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|        |check_lef|Error)' $(3)/check_lef.log; \
	[ $$status -eq 0 ] && grep -q '^check_lef: PASS' $(3)/check_lef.log
endef

# Each model is timed in a harness, with the functional constraints,
# against the port slacks of the routed block at its corner, one timer
# session each: corner, model, netlist, SPEF, work folder. A model's
# port slack may lie CHECK_PESSIMISTIC_PS below the block's own.
CHECK_PESSIMISTIC_PS ?= 15

define check_liberty
	@mkdir -p $(5)
	@for step in block model; do \
	    CHECK_STEP=$$step CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) CHECK_NETLIST=$(3) CHECK_SPEF=$(4) \
	    CHECK_SDC=$(FLOW_SDC) CHECK_WORK=$(5) CHECK_PESSIMISTIC_PS=$(CHECK_PESSIMISTIC_PS) \
	    /usr/bin/time -f '%e s, %M kB' -o $(5)/$$step.time \
	        timeout 1200 taskset -c $(HANDOFF_CPUS) $(STA_CMD) -threads $(HANDOFF_THREADS) scripts/check_liberty.tcl \
	        > $(5)/$$step.log 2>&1; status=$$?; \
	    grep -E '^(check_liberty|dir |input |output |        |Error)' $(5)/$$step.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done; \
	grep -q '^check_liberty: PASS' $(5)/model.log
endef

# The hand-off constraints of a mode time the routed block exactly as
# the block's own do: the same worst setup and hold slack at the slow
# corner and the same slack at every port, read without a warning.
# Constraints, netlist, SPEF, work folder.
define check_sdc
	@mkdir -p $(4)
	@for which in block handoff; do \
	    sdc=$$( [ $$which = block ] && echo constraints/$(FLOW_DESIGN).$(1).sdc || echo $(2) ); \
	    CHECK_NETLIST=$(3) CHECK_SPEF=$(HANDOFF_SPEF) CHECK_SDC=$$sdc CHECK_FIGURES=$(4)/$$which.txt \
	        timeout 1200 taskset -c $(HANDOFF_CPUS) $(STA_CMD) -threads $(HANDOFF_THREADS) scripts/check_sdc.tcl \
	        > $(4)/$$which.session.log 2>&1 || { tail -n 20 $(4)/$$which.session.log; exit 1; }; \
	done; \
	ports=$$(grep -c '^input \|^output ' $(4)/handoff.txt); \
	if grep -qx 'messages 0' $(4)/handoff.txt && [ $$ports -gt 0 ] && cmp -s $(4)/block.txt $(4)/handoff.txt; then \
	    echo "check_sdc: PASS in $(1) mode, $$(sed -n 1,2p $(4)/handoff.txt | tr '\n' ' ')and $$ports port slacks equal to the block's, on $(2)"; \
	else \
	    echo "check_sdc: FAIL in $(1) mode, $(2) times the block otherwise than its own constraints:"; \
	    diff $(4)/block.txt $(4)/handoff.txt | head -n 10; \
	    exit 1; \
	fi
endef

$(HANDOFF_WORK)/sdc.%.checked: $(HANDOFF_DIR)/sdc/$(FLOW_DESIGN).%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
    constraints/$(FLOW_DESIGN).%.sdc scripts/check_sdc.tcl
	$(call check_sdc,$*,$<,$(HANDOFF_NETLIST),$(HANDOFF_WORK)/check_sdc/$*)
	@touch $@

$(HANDOFF_WORK)/lef.checked: $(HANDOFF_LEF) $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS) scripts/check_lef.tcl \
    $(call BLOCK_FILES,floorplan.tcl) doc/interface.rst
	$(call check_lef,$<,$(HANDOFF_DEF),$(HANDOFF_WORK)/check_lef)
	@touch $@

$(HANDOFF_WORK)/liberty.%.checked: $(HANDOFF_DIR)/$(FLOW_DESIGN).%.lib $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
    $(FLOW_SDC) $(HANDOFF_SCRIPTS) scripts/check_liberty.tcl
	$(call check_liberty,$*,$<,$(HANDOFF_NETLIST),$(HANDOFF_SPEF),$(HANDOFF_WORK)/check_liberty/$*)
	@touch $@

# The three targets check views already built, by default those of
# HANDOFF_DIR, and fail on a missing one. CHECK_LEF and CHECK_VIEWS
# name others, for example a damaged copy.
CHECK_LEF           ?= $(HANDOFF_LEF)
CHECK_VIEWS         ?= $(HANDOFF_DIR)
CHECK_CORNERS       ?= $(HANDOFF_CORNERS)
CHECK_DIR           ?= $(HANDOFF_WORK)/checks

check-lef:
	$(call check_lef,$(CHECK_LEF),$(HANDOFF_DEF),$(CHECK_DIR)/lef)

check-liberty:
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(MAKE) --no-print-directory check-liberty-corner CHECK_CORNER=$$corner || status=1; \
	done; \
	exit $$status

CHECK_MODES         ?= $(HANDOFF_MODES)

check-sdc:
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    $(MAKE) --no-print-directory check-sdc-mode CHECK_MODE=$$mode || status=1; \
	done; \
	exit $$status

check-sdc-mode:
	$(call check_sdc,$(CHECK_MODE),$(CHECK_VIEWS)/sdc/$(FLOW_DESIGN).$(CHECK_MODE).sdc,$(CHECK_VIEWS)/$(FLOW_DESIGN).v,$(CHECK_DIR)/sdc/$(CHECK_MODE))

check-liberty-corner:
	$(call check_liberty,$(CHECK_CORNER),$(CHECK_VIEWS)/$(FLOW_DESIGN).$(CHECK_CORNER).lib,$(CHECK_VIEWS)/$(FLOW_DESIGN).v,$(CHECK_VIEWS)/$(FLOW_DESIGN).spef,$(CHECK_DIR)/liberty/$(CHECK_CORNER))

# ==================================================================
# Committed views
# ==================================================================

# The abstract and the timing models are committed under views/, and
# sign-off proves each equal to the one in build/handoff.
VIEWS_DIR           := views
VIEWS_COMMITTED     := $(VIEWS_DIR)/$(FLOW_DESIGN).lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN).$(corner).lib) \
                       $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_EXTRA_REPORTS)))

views-update: handoff
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_EXTRA_REPORTS) $(VIEWS_DIR)/
	@git status --short $(VIEWS_COMMITTED)

# ==================================================================
# Targets
# ==================================================================

# The sums close the hand-off, once every view is built and checked.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_CHECKED)
	$(handoff_gate)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS)) > SHA256SUMS

.PHONY: rule-report clock-report handoff check-lef check-liberty check-liberty-corner check-sdc check-sdc-mode \
        views-update

handoff: $(HANDOFF_DIR)/SHA256SUMS

# ------------------------------------------------------------------
# grade.mk
# The 1 GHz grade: synthesis, layout, hand-off and own checks
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# The grade builds release 1.1's RTL from the patched copy, with its
# own block files, build folders and clock periods. Every target below
# runs the release targets in a make of its own with these settings,
# so release 1.0's and 1.1's builds are never touched.
GRADE          := $(TOP)_1ghz
GRADE_DIR      := build/1ghz
GRADE_DESIGN   := designs/$(GRADE).json
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_PNR      := $(GRADE_DIR)/pnr
GRADE_HANDOFF  := $(GRADE_DIR)/handoff
GRADE_CHECKS   := $(GRADE_DIR)/checks
GRADE_VIEWS    := views/$(GRADE)
GRADE_CPUS     ?= 8-14
GRADE_THREADS  ?= 6

GRADE_CLOCKS   := CLK_CORE_PERIOD_PS=1000 CLK_AXI_PERIOD_PS=2000

GRADE_SETTINGS := $(GRADE_CLOCKS) FLOW_BLOCK=$(GRADE) DESIGN_JSON=$(GRADE_DESIGN) \
                  SYNTH_DIR=$(GRADE_DIR)/synth FLOW_NETLIST=$(GRADE_DIR)/synth/$(TOP).v \
                  FLOW_RESULTS=$(GRADE_PNR) FLOW_KIT=$(GRADE_DIR)/kit \
                  PNR_CPUS=$(GRADE_CPUS) PNR_THREADS=$(GRADE_THREADS) \
                  HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_CPUS=$(GRADE_CPUS) HANDOFF_THREADS=$(GRADE_THREADS) \
                  CHECKS_DIR=$(GRADE_CHECKS) EQUIV_DIR=$(GRADE_DIR)/equiv EQUIV_HINTS=$(GRADE_DIR)/synth/stages \
                  VIEWS_DIR=$(GRADE_VIEWS) CHECK_FLOORPLAN=flow/$(TOP)/floorplan.tcl

GRADE_MAKE     := $(MAKE) --no-print-directory $(GRADE_SETTINGS)

# The grade keeps release 1.0's pins, so its abstract is held to the
# pin lists of release 1.0's floorplan script (CHECK_FLOORPLAN above),
# which the grade's floorplan runs.

# ==================================================================
# Design description and source
# ==================================================================

.PHONY: grade-design grade-design-check grade-source

# The description is generated from release 1.1's and committed. The
# check fails when the committed copy is not the one that the script
# writes today.
grade-design:
	python3 scripts/grade_design.py --release $(ECO_DESIGN) --out $(GRADE_DESIGN)

grade-design-check:
	python3 scripts/grade_design.py --release $(ECO_DESIGN) --out $(GRADE_DESIGN) --check

# The probe testbench reads the periods from the description beside
# it, so the grade has a copy of the patched source with its own.
$(GRADE_SRC)/applied: $(ECO_SRC)/applied $(GRADE_DESIGN)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(GRADE_SRC)/
	sed 's|$(ECO_SRC)/||g' $(GRADE_DESIGN) > $(GRADE_SRC)/design.json
	touch $@

grade-source: eco-source
	$(MAKE) --no-print-directory $(GRADE_SRC)/applied

# ==================================================================
# Synthesis, layout and equivalence
# ==================================================================

.PHONY: grade-synth grade-place grade-layout grade-equiv grade-early grade-stage

grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-place: grade-source
	$(GRADE_MAKE) place

grade-layout: grade-source
	$(GRADE_MAKE) layout

# Any stage by name, for example make grade-stage STAGE=global-route
grade-stage: grade-source
	$(GRADE_MAKE) $(STAGE)

grade-equiv: grade-source
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(or $(GRADE_EQUIV_NETLIST),$(GRADE_PNR)/2_place.v)

grade-early: grade-source
	signoff run signoff/$(GRADE).toml --early $(or $(GRADE_EARLY_INPUT),$(GRADE_PNR)/2_place.def) \
	    -j $(SIGNOFF_JOBS) --out $(or $(GRADE_EARLY_OUT),build/signoff/$(GRADE)_early)

# ==================================================================
# Hand-off
# ==================================================================

.PHONY: grade-handoff grade-views-update grade-abstract grade-clock-report

grade-handoff:
	$(GRADE_MAKE) handoff

grade-views-update:
	$(GRADE_MAKE) views-update

# The abstract keeps release 1.0's pins, outline, metal obstructions
# and supply pins. It may add the implant layers of SLVT cells to its
# obstructions, and the check names the layers that differ.
GRADE_ABSTRACT_REFERENCE ?= $(firstword $(wildcard build/handoff/$(TOP).lef) views/$(TOP).lef)

grade-abstract:
	python3 scripts/compare_abstract.py --reference $(GRADE_ABSTRACT_REFERENCE) \
	    --abstract $(GRADE_HANDOFF)/$(TOP).lef --allow-layers SLVTN SLVTP

# ==================================================================
# Own checks
# ==================================================================

GRADE_NETLISTS := $(GRADE_DIR)/synth/$(TOP).v $(GRADE_PNR)/final.v
GRADE_CHECKS_LIST := grade-probe-bench grade-reset-sim grade-scan-sim grade-slvt-share grade-check-floorplan \
                     grade-cell-breakdown grade-handoff-checks grade-abstract grade-insertion

.PHONY: grade-checks grade-probe-bench grade-reset-sim grade-scan-sim grade-slvt-share \
        grade-check-floorplan grade-cell-breakdown grade-handoff-checks grade-insertion

grade-checks:
	@status=0; failed=""; \
	for check in $(GRADE_CHECKS_LIST); do \
	    taskset -c $(GRADE_CPUS) $(MAKE) --no-print-directory $$check PROBE_JOBS=$(GRADE_THREADS) \
	        || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "grade-checks: PASS, $(words $(GRADE_CHECKS_LIST)) checks on $(GRADE_PNR)"; \
	else \
	    echo "grade-checks: FAIL in$$failed"; \
	fi; \
	exit $$status

grade-probe-bench: grade-source
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $(GRADE_SRC)/tb/run_probe_bench.sh $(GRADE_CHECKS)/probe_bench

grade-reset-sim: grade-source
	RESET_SIM_DESIGN=$(GRADE_SRC)/design.json RESET_SIM_PLUSARGS=+read_suspend \
	    $(MAKE) --no-print-directory reset-sim CHECKS_DIR=$(GRADE_CHECKS) RESET_SIM_NETLISTS='$(GRADE_NETLISTS)'

grade-scan-sim:
	$(MAKE) --no-print-directory scan-sim CHECKS_DIR=$(GRADE_CHECKS) \
	    SCAN_NETLIST=$(GRADE_PNR)/final.v SCAN_REPORT=$(GRADE_PNR)/reports/scan_chains.rpt

grade-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_NETLISTS='$(GRADE_NETLISTS)'

# The floorplan check reads the grade's floorplan and placement, and
# then the final DEF.
grade-check-floorplan:
	@$(GRADE_MAKE) check-floorplan LOG_DIR=$(GRADE_CHECKS)
	@mkdir -p $(GRADE_CHECKS)
	@FLOW_BLOCK=$(GRADE) CHECK_DEF=$(GRADE_PNR)/final.def timeout 600 $(OPENROAD_CMD) scripts/check_floorplan.tcl \
	    > $(GRADE_CHECKS)/check_final.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|check_floorplan|Error)' $(GRADE_CHECKS)/check_final.log; \
	exit $$status

grade-cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --synth $(GRADE_DIR)/synth/$(TOP).v --def $(GRADE_PNR)/final.def

# The hand-off's own checks (rule report, clock report, abstract,
# timing models and constraints read back) print their stored verdicts.
grade-handoff-checks:
	@$(GRADE_MAKE) --keep-going handoff
	@grep -h '^rule_report: ' $(GRADE_HANDOFF)/$(TOP).rules.rpt
	@grep -h '^check_lef: ' $(GRADE_HANDOFF)/work/check_lef/check_lef.log
	@grep -h '^check_liberty: ' $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_HANDOFF)/work/check_liberty/$(corner)/model.log)
	@echo "grade-handoff-checks: PASS, $$(wc -l < $(GRADE_HANDOFF)/SHA256SUMS) views and reports in $(GRADE_HANDOFF)/SHA256SUMS"

# Mean clock insertion at the port registers at SS, TT and FF, against
# release 1.0's on its routed database.
grade-insertion:
	@$(MAKE) --no-print-directory clock-report CLOCK_CORNERS="slow typical fast" \
	    HANDOFF_DIR=$(GRADE_CHECKS)/release_clocks > /dev/null
	@$(GRADE_MAKE) clock-report CLOCK_CORNERS="slow typical fast" HANDOFF_DIR=$(GRADE_CHECKS)/grade_clocks > /dev/null
	python3 scripts/compare_insertion.py --limit-ps 10 \
	    --reference $(GRADE_CHECKS)/release_clocks/logs/clock_report.rpt \
	    --grade $(GRADE_CHECKS)/grade_clocks/logs/clock_report.rpt

# ==================================================================
# Picture
# ==================================================================

.PHONY: grade-doc-picture

grade-doc-picture:
	$(GRADE_MAKE) $(GRADE_PNR)/final.png
	@test -s $(GRADE_PNR)/final.png.draw || { echo "grade-doc-picture: no outline drawing"; exit 1; }
	convert $(GRADE_PNR)/final.png -draw "$$(cat $(GRADE_PNR)/final.png.draw)" \
	    -resize 900x -colors 256 doc/images/layout_1ghz.png

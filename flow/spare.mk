# ------------------------------------------------------------------
# spare.mk
# Release 2.1: spare-cell base of the 1 GHz grade
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# Release 2.1 lays out the grade's synthesized netlist again, with the
# spare cells created after global placement. It has its own block
# files, build folder and views, and reads the grade's synthesis, which
# it never rebuilds: spare-synth builds it through the grade.
SPARE          := $(TOP)_1ghz_spare
SPARE_DIR      := build/1ghz_spare
SPARE_PNR      := $(SPARE_DIR)/pnr
SPARE_HANDOFF  := $(SPARE_DIR)/handoff
SPARE_CHECKS   := $(SPARE_DIR)/checks
SPARE_VIEWS    := views/$(SPARE)
SPARE_CPUS     ?= $(GRADE_CPUS)
SPARE_THREADS  ?= $(GRADE_THREADS)

SPARE_SETTINGS := $(GRADE_CLOCKS) FLOW_BLOCK=$(SPARE) FLOW_BASE_BLOCKS=$(GRADE) FLOW_SPARES=1 \
                  DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth FLOW_NETLIST=$(GRADE_DIR)/synth/$(TOP).v \
                  FLOW_RESULTS=$(SPARE_PNR) FLOW_KIT=$(SPARE_DIR)/kit \
                  PNR_CPUS=$(SPARE_CPUS) PNR_THREADS=$(SPARE_THREADS) \
                  HANDOFF_DIR=$(SPARE_HANDOFF) HANDOFF_CPUS=$(SPARE_CPUS) HANDOFF_THREADS=$(SPARE_THREADS) \
                  CHECKS_DIR=$(SPARE_CHECKS) EQUIV_DIR=$(SPARE_DIR)/equiv EQUIV_HINTS=$(GRADE_DIR)/synth/stages \
                  VIEWS_DIR=$(SPARE_VIEWS) CHECK_FLOORPLAN=flow/$(TOP)/floorplan.tcl \
                  HANDOFF_EXTRA_REPORTS=$(SPARE_HANDOFF)/$(TOP).spares.rpt

SPARE_MAKE     := $(MAKE) --no-print-directory $(SPARE_SETTINGS)

# ==================================================================
# Layout and equivalence
# ==================================================================

.PHONY: spare-synth spare-place spare-layout spare-stage spare-equiv spare-early

spare-synth:
	$(MAKE) --no-print-directory grade-synth

spare-place: spare-synth
	$(SPARE_MAKE) place

spare-layout: spare-synth
	$(SPARE_MAKE) layout

# Any stage by name, for example make spare-stage STAGE=global-route
spare-stage: spare-synth
	$(SPARE_MAKE) $(STAGE)

spare-equiv: spare-synth
	$(SPARE_MAKE) equiv EQUIV_NETLIST=$(or $(SPARE_EQUIV_NETLIST),$(SPARE_PNR)/2_place.v)

spare-early: grade-source
	signoff run signoff/$(SPARE).toml --early $(or $(SPARE_EARLY_INPUT),$(SPARE_PNR)/2_place.def) \
	    -j $(SIGNOFF_JOBS) --out $(or $(SPARE_EARLY_OUT),build/signoff/$(SPARE)_early)

# The spare report and the checks that name spares
include flow/spare_report.mk
include flow/spare_checks.mk

# ==================================================================
# Hand-off
# ==================================================================

.PHONY: spare-handoff spare-views-update spare-abstract

spare-handoff:
	$(SPARE_MAKE) handoff

spare-views-update:
	$(SPARE_MAKE) views-update

# Spare cells add no pin and no metal above M1 to the abstract, which
# must equal release 1.0's but for SLVT implant layers.
spare-abstract:
	python3 scripts/compare_abstract.py --reference $(GRADE_ABSTRACT_REFERENCE) \
	    --abstract $(SPARE_HANDOFF)/$(TOP).lef --allow-layers SLVTN SLVTP

# ==================================================================
# Own checks
# ==================================================================

SPARE_NETLISTS := $(GRADE_DIR)/synth/$(TOP).v $(SPARE_PNR)/final.v
SPARE_CHECKS_LIST := spare-probe-bench spare-reset-sim spare-scan-sim spare-slvt-share spare-check-floorplan \
                     spare-cell-breakdown spare-handoff-checks spare-abstract spare-insertion spare-report \
                     spare-fault-checks spare-report-probe spare-margin

.PHONY: spare-checks spare-probe-bench spare-reset-sim spare-slvt-share spare-handoff-checks spare-insertion

spare-checks:
	@status=0; failed=""; \
	for check in $(SPARE_CHECKS_LIST); do \
	    taskset -c $(SPARE_CPUS) $(MAKE) --no-print-directory $$check PROBE_JOBS=$(SPARE_THREADS) \
	        || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "spare-checks: PASS, $(words $(SPARE_CHECKS_LIST)) checks on $(SPARE_PNR)"; \
	else \
	    echo "spare-checks: FAIL in$$failed"; \
	fi; \
	exit $$status

spare-probe-bench: grade-source
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $(GRADE_SRC)/tb/run_probe_bench.sh $(SPARE_CHECKS)/probe_bench

spare-reset-sim: grade-source
	RESET_SIM_DESIGN=$(GRADE_SRC)/design.json RESET_SIM_PLUSARGS=+read_suspend \
	    $(MAKE) --no-print-directory reset-sim CHECKS_DIR=$(SPARE_CHECKS) RESET_SIM_NETLISTS='$(SPARE_NETLISTS)'

spare-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_NETLISTS='$(SPARE_NETLISTS)'

# The hand-off's own checks (rule report, clock report, abstract,
# timing models and constraints read back) print their stored verdicts.
spare-handoff-checks:
	@$(SPARE_MAKE) --keep-going handoff
	@grep -h '^rule_report: ' $(SPARE_HANDOFF)/$(TOP).rules.rpt
	@grep -h '^check_lef: ' $(SPARE_HANDOFF)/work/check_lef/check_lef.log
	@grep -h '^check_liberty: ' $(foreach corner,$(HANDOFF_CORNERS),$(SPARE_HANDOFF)/work/check_liberty/$(corner)/model.log)
	@echo "spare-handoff-checks: PASS, $$(wc -l < $(SPARE_HANDOFF)/SHA256SUMS) views and reports in $(SPARE_HANDOFF)/SHA256SUMS"

# Mean clock insertion at the port registers at SS, TT and FF, with
# the spare flops in the trees, against release 1.0's.
spare-insertion:
	@$(MAKE) --no-print-directory clock-report CLOCK_CORNERS="slow typical fast" \
	    HANDOFF_DIR=$(SPARE_CHECKS)/release_clocks > /dev/null
	@$(SPARE_MAKE) clock-report CLOCK_CORNERS="slow typical fast" HANDOFF_DIR=$(SPARE_CHECKS)/spare_clocks > /dev/null
	python3 scripts/compare_insertion.py --limit-ps 10 \
	    --reference $(SPARE_CHECKS)/release_clocks/logs/clock_report.rpt \
	    --grade $(SPARE_CHECKS)/spare_clocks/logs/clock_report.rpt

# Setup margin at SS per unit and region, which a fix in metal may
# spend, on the final database with the flow's extracted wires
SPARE_MARGIN := $(SPARE_CHECKS)/unit_margin.rpt

.PHONY: spare-margin

spare-margin:
	@mkdir -p $(SPARE_CHECKS)
	@rm -f $(SPARE_MARGIN)
	$(GRADE_CLOCKS) FLOW_BLOCK=$(SPARE) FLOW_THREADS=$(SPARE_THREADS) MARGIN_DB=$(SPARE_PNR)/final.odb \
	    MARGIN_SPEF=$(SPARE_PNR)/final.spef MARGIN_REGIONS=$(SPARE_PNR)/1_floorplan.def MARGIN_REPORT=$(SPARE_MARGIN) \
	    HANDOFF_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS) timeout 900 taskset -c $(SPARE_CPUS) \
	    $(PNR_CMD) scripts/unit_margin.tcl > $(SPARE_CHECKS)/unit_margin.log 2>&1 \
	    || { tail -n 20 $(SPARE_CHECKS)/unit_margin.log; exit 1; }
	@cat $(SPARE_MARGIN)

# ==================================================================
# Picture
# ==================================================================

.PHONY: spare-doc-picture

spare-doc-picture:
	$(SPARE_MAKE) $(SPARE_PNR)/final.png
	@test -s $(SPARE_PNR)/final.png.draw || { echo "spare-doc-picture: no outline drawing"; exit 1; }
	convert $(SPARE_PNR)/final.png -draw "$$(cat $(SPARE_PNR)/final.png.draw)" \
	    -resize 900x -colors 256 doc/images/layout_1ghz_spare.png

# ------------------------------------------------------------------
# reset.mk
# Release 2.3: edge-asserted clears, laid out anew
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# Release 2.3 is release 2.2's RTL with the patches of eco/reset/ on
# top, synthesized and laid out anew with release 2.1's settings and
# spare-cell base. It has its own block files, build folders and views.
RST            := $(TOP)_1ghz_reset
RST_DIR        := build/1ghz_reset
RST_SRC        := build/reset/src
RST_DESIGN     := eco/reset/design.json
RST_PATCHES    := $(sort $(wildcard eco/reset/*.patch))
RST_PNR        := $(RST_DIR)/pnr
RST_HANDOFF    := $(RST_DIR)/handoff
RST_CHECKS     := $(RST_DIR)/checks
RST_VIEWS      := views/$(RST)
RST_CPUS       ?= $(GRADE_CPUS)
RST_THREADS    ?= $(GRADE_THREADS)

RST_SETTINGS   := $(GRADE_CLOCKS) FLOW_BLOCK=$(RST) FLOW_BASE_BLOCKS="$(SPARE) $(GRADE)" FLOW_SPARES=1 \
                  DESIGN_JSON=$(RST_DESIGN) SYNTH_DIR=$(RST_DIR)/synth FLOW_NETLIST=$(RST_DIR)/synth/$(TOP).v \
                  FLOW_RESULTS=$(RST_PNR) FLOW_KIT=$(RST_DIR)/kit \
                  PNR_CPUS=$(RST_CPUS) PNR_THREADS=$(RST_THREADS) \
                  HANDOFF_DIR=$(RST_HANDOFF) HANDOFF_CPUS=$(RST_CPUS) HANDOFF_THREADS=$(RST_THREADS) \
                  CHECKS_DIR=$(RST_CHECKS) EQUIV_DIR=$(RST_DIR)/equiv EQUIV_HINTS=$(RST_DIR)/synth/stages \
                  VIEWS_DIR=$(RST_VIEWS) CHECK_FLOORPLAN=flow/$(TOP)/floorplan.tcl \
                  HANDOFF_EXTRA_REPORTS=$(RST_HANDOFF)/$(TOP).spares.rpt

# The spare base's report and checks run on this release with the
# names below given on the command line, which the spare targets take
# in place of release 2.1's. Only targets that do not rebuild the
# grade's source are called this way.
RST_AS_SPARE   := SPARE=$(RST) SPARE_DIR=$(RST_DIR) GRADE_DIR=$(RST_DIR) GRADE_DESIGN=$(RST_DESIGN)

RST_MAKE       := $(MAKE) --no-print-directory $(RST_AS_SPARE) $(RST_SETTINGS)
RST_SPARE_MAKE := $(MAKE) --no-print-directory $(RST_AS_SPARE)

# ==================================================================
# Patched source
# ==================================================================

# The copy is remade from release 2.2's copy when the content of a
# patch or of the description changes.
$(RST_SRC)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(METAL_SRC)/inputs.sum $(RST_PATCHES) $(RST_DESIGN) | sha256sum | cut -c1-16); \
	echo $$sum | cmp -s - $@ || echo $$sum > $@

$(RST_SRC)/applied: $(RST_SRC)/inputs.sum $(METAL_SRC)/applied
	rm -rf $(RST_SRC)/rtl $(RST_SRC)/tb $(RST_SRC)/models $@
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/models $(RST_SRC)/
	for patch in $(RST_PATCHES); do \
	    patch -d $(RST_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|$(RST_SRC)/||g' $(RST_DESIGN) > $(RST_SRC)/design.json
	touch $@

.PHONY: rst-source rst-synth

rst-source: metal-source
	$(MAKE) --no-print-directory $(RST_SRC)/applied

rst-synth: rst-source
	$(MAKE) --no-print-directory $(GRADE_CLOCKS) DESIGN_JSON=$(RST_DESIGN) SYNTH_DIR=$(RST_DIR)/synth synth

# ==================================================================
# Layout and equivalence
# ==================================================================

.PHONY: rst-place rst-layout rst-stage rst-equiv rst-early

rst-place: rst-synth
	$(RST_MAKE) place

rst-layout: rst-synth
	$(RST_MAKE) layout

# Any stage by name, for example make rst-stage STAGE=global-route
rst-stage: rst-synth
	$(RST_MAKE) $(STAGE)

rst-equiv: rst-synth
	$(RST_MAKE) equiv EQUIV_NETLIST=$(or $(RST_EQUIV_NETLIST),$(RST_PNR)/2_place.v)

rst-early: rst-source
	signoff run signoff/$(RST).toml --early $(or $(RST_EARLY_INPUT),$(RST_PNR)/2_place.def) \
	    -j $(SIGNOFF_JOBS) --out $(or $(RST_EARLY_OUT),build/signoff/$(RST)_early)

# ==================================================================
# Hand-off
# ==================================================================

.PHONY: rst-handoff rst-views-update rst-abstract

rst-handoff:
	$(RST_MAKE) handoff

rst-views-update:
	$(RST_MAKE) views-update

rst-abstract:
	python3 scripts/compare_abstract.py --reference $(GRADE_ABSTRACT_REFERENCE) \
	    --abstract $(RST_HANDOFF)/$(TOP).lef --allow-layers SLVTN SLVTP

# ==================================================================
# Own checks
# ==================================================================

RST_NETLISTS   := $(RST_DIR)/synth/$(TOP).v $(RST_PNR)/final.v
RST_CHECKS_LIST := rst-probe-bench rst-bench-faults rst-reset-sim rst-scan-sim rst-slvt-share rst-check-floorplan \
                   rst-cell-breakdown rst-handoff-checks rst-abstract rst-insertion rst-report \
                   rst-fault-checks rst-report-probe rst-margin rst-timing-sim

.PHONY: rst-checks rst-probe-bench rst-reset-sim rst-slvt-share rst-check-placement rst-scan-sim rst-check-floorplan \
        rst-cell-breakdown rst-handoff-checks rst-insertion rst-report rst-fault-checks rst-report-probe rst-margin

rst-checks:
	@status=0; failed=""; \
	for check in $(RST_CHECKS_LIST); do \
	    taskset -c $(RST_CPUS) $(MAKE) --no-print-directory $$check PROBE_JOBS=$(RST_THREADS) \
	        || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "rst-checks: PASS, $(words $(RST_CHECKS_LIST)) checks on $(RST_PNR)"; \
	else \
	    echo "rst-checks: FAIL in$$failed"; \
	fi; \
	exit $$status

rst-probe-bench: rst-source
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $(RST_SRC)/tb/run_probe_bench.sh $(RST_CHECKS)/probe_bench

rst-reset-sim: rst-source
	RESET_SIM_DESIGN=$(RST_SRC)/design.json RESET_SIM_PLUSARGS=+read_suspend \
	    $(MAKE) --no-print-directory reset-sim CHECKS_DIR=$(RST_CHECKS) RESET_SIM_NETLISTS='$(RST_NETLISTS)'

rst-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_NETLISTS='$(RST_NETLISTS)'

# The spare base's checks, report, probes and margin, on this release
rst-check-placement rst-scan-sim rst-check-floorplan rst-cell-breakdown rst-handoff-checks rst-insertion rst-report \
rst-fault-checks rst-report-probe rst-margin:
	@$(RST_SPARE_MAKE) $(patsubst rst-%,spare-%,$@)

# Each fault patch puts back a piece of release 2.2's reset behaviour in
# a copy of the patched source, and the probe testbench, which runs every
# run of the run list, must fail on the test of the new edges. The copies
# live under the checks folder and are made afresh on every run.
RST_BENCH_FAULTS := core_clear_async:reset_edges regfile_clear_async:reset_edges \
                    counter_mask_async:reset_edges

.PHONY: rst-bench-faults

rst-bench-faults: rst-source
	@status=0; \
	for entry in $(RST_BENCH_FAULTS); do \
	    fault=$${entry%%:*}; test=$${entry##*:}; copy=$(RST_CHECKS)/bench_faults/$$fault; \
	    rm -rf $$copy; mkdir -p $$copy; \
	    cp -r $(RST_SRC)/rtl $(RST_SRC)/tb $(RST_SRC)/models $(RST_SRC)/design.json $$copy/; \
	    if ! patch -d $$copy -p4 --no-backup-if-mismatch -s < tests/faults/$$fault.patch; then \
	        echo "rst-bench-faults: $$fault does not apply"; status=1; continue; \
	    fi; \
	    PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $$copy/tb/run_probe_bench.sh $$copy/bench > $$copy/bench.log 2>&1; code=$$?; \
	    said=$$(grep -h -m 1 "BENCH FAIL.*(test $$test," $$copy/bench/*.log 2>/dev/null | head -n 1); \
	    if [ $$code -ne 0 ] && grep -q '^PROBE-BENCH FAIL' $$copy/bench.log && [ -n "$$said" ]; then \
	        echo "rst-bench-faults: $$fault fails test $$test: $$said"; \
	    else \
	        echo "rst-bench-faults: $$fault does not fail test $$test (exit $$code)"; \
	        tail -n 3 $$copy/bench.log; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "rst-bench-faults: PASS, $(words $(RST_BENCH_FAULTS)) faults each fail their test"; \
	else \
	    echo "rst-bench-faults: FAIL"; \
	fi; \
	exit $$status

# ==================================================================
# Picture
# ==================================================================

.PHONY: rst-doc-picture

rst-doc-picture:
	$(RST_MAKE) $(RST_PNR)/final.png
	@test -s $(RST_PNR)/final.png.draw || { echo "rst-doc-picture: no outline drawing"; exit 1; }
	convert $(RST_PNR)/final.png -draw "$$(cat $(RST_PNR)/final.png.draw)" \
	    -resize 900x -colors 256 doc/images/layout_1ghz_reset.png

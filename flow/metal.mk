# ------------------------------------------------------------------
# metal.mk
# Release 2.2: metal-only fix on the spare base
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

# Release 2.2 changes release 2.1's routed layout by metal alone. Its
# RTL, testbench and model are release 1.1's patched copy with the
# patches of eco/metal/ applied on top, and its synthesis serves the
# proofs only. It has its own block files and build folder.
METAL          := $(TOP)_1ghz_metal
METAL_DIR      := build/1ghz_metal
METAL_SRC      := build/metal/src
METAL_DESIGN   := eco/metal/design.json
METAL_PATCHES  := $(sort $(wildcard eco/metal/*.patch))
METAL_PNR      := $(METAL_DIR)/pnr
METAL_HANDOFF  := $(METAL_DIR)/handoff
METAL_CHECKS   := $(METAL_DIR)/checks
METAL_VIEWS    := views/$(METAL)
METAL_CPUS     ?= $(GRADE_CPUS)
METAL_THREADS  ?= $(GRADE_THREADS)

# ==================================================================
# Patched source
# ==================================================================

# The copy is remade from release 1.1's copy when the content of a
# patch or of the description changes.
$(METAL_SRC)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(ECO_SRC)/inputs.sum $(METAL_PATCHES) $(METAL_DESIGN) | sha256sum | cut -c1-16); \
	echo $$sum | cmp -s - $@ || echo $$sum > $@

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sum $(ECO_SRC)/applied
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/models $@
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|$(METAL_SRC)/||g' $(METAL_DESIGN) > $(METAL_SRC)/design.json
	touch $@

.PHONY: metal-source metal-synth

metal-source: eco-source
	$(MAKE) --no-print-directory $(METAL_SRC)/applied

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

metal-synth: metal-source
	$(MAKE) --no-print-directory $(GRADE_CLOCKS) DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL_DIR)/synth synth

# ==================================================================
# Fix in metal
# ==================================================================

# The fix starts from release 2.1's final database, which make brings
# up to date first. Each stage keeps its database or DEF, log and run
# time in build/1ghz_metal/pnr, and runs again only when its inputs'
# content changes.
METAL_START    := $(SPARE_PNR)
METAL_SETTINGS := $(GRADE_CLOCKS) FLOW_BLOCK=$(METAL) FLOW_BASE_BLOCKS="$(SPARE) $(GRADE)" \
                  DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL_DIR)/synth FLOW_NETLIST=$(GRADE_DIR)/synth/$(TOP).v \
                  FLOW_RESULTS=$(METAL_PNR) FLOW_KIT=$(SPARE_DIR)/kit \
                  PNR_CPUS=$(METAL_CPUS) PNR_THREADS=$(METAL_THREADS) \
                  HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_CPUS=$(METAL_CPUS) HANDOFF_THREADS=$(METAL_THREADS) \
                  CHECKS_DIR=$(METAL_CHECKS) EQUIV_DIR=$(METAL_DIR)/equiv EQUIV_HINTS=$(GRADE_DIR)/synth/stages \
                  VIEWS_DIR=$(METAL_VIEWS) CHECK_FLOORPLAN=flow/$(TOP)/floorplan.tcl \
                  HANDOFF_EXTRA_REPORTS=$(METAL_HANDOFF)/$(TOP).spares.rpt

METAL_MAKE     := $(MAKE) --no-print-directory $(METAL_SETTINGS)
METAL_LOGS     := $(METAL_PNR)/logs
METAL_BLOCK    := flow/$(METAL)/setup.tcl flow/$(SPARE)/setup.tcl flow/$(GRADE)/setup.tcl flow/$(TOP)/setup.tcl \
                  flow/lib/read_kit.tcl
METAL_HELD     := V5 M6 V6 M7 V7 M8 V8 M9

# One stage of the fix: $(1) name, $(2) command and script
define metal_stage
	@mkdir -p $(METAL_LOGS) $(METAL_PNR)/reports
	$(GRADE_CLOCKS) FLOW_BLOCK=$(METAL) FLOW_RESULTS=$(METAL_PNR) FLOW_KIT=$(SPARE_DIR)/kit \
	    FLOW_THREADS=$(METAL_THREADS) METAL_START=$(METAL_START) METAL_HELD_NETS=$(METAL_PNR)/held_nets.txt \
	    METAL_PATCH_DEF=$(METAL_PNR)/m1_patch.def METAL_ROUTE_NETS=$(METAL_PNR)/changed_nets.txt \
	    METAL_SCRATCH_DEF=$(METAL_PNR)/m2_held.def \
	    METAL_SPLICED_DEF=$(METAL_PNR)/$(if $(ROUND),m4_round.def,m4_spliced.def) \
	    /usr/bin/time -f '%e s, %M kB' -o $(METAL_LOGS)/$(1).time \
	    taskset -c $(METAL_CPUS) $(2) > $(METAL_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(METAL_LOGS)/$(1).log; exit 1; }
	@grep -h '^metal [a-z ]*:' $(METAL_LOGS)/$(1).log || true
	@echo "$(1): $$(cat $(METAL_LOGS)/$(1).time)"
endef

# Nets of release 2.1 with wiring on the held layers, which the fix
# may not route again
$(METAL_PNR)/held_nets.txt: $(METAL_START)/final.def scripts/net_wires.py
	@mkdir -p $(@D)
	python3 scripts/net_wires.py --def $< --lef $(SPARE_DIR)/kit/lef/$(TECH_LEF_NAME) \
	    --held $(METAL_HELD) --out $@.partial || { rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(METAL_PNR)/m1_patch.odb: $(METAL_START)/final.odb $(METAL_PNR)/held_nets.txt $(METAL_BLOCK) flow/lib/metal_patch.tcl
	$(call metal_stage,metal_patch,$(PNR_CMD) flow/lib/metal_patch.tcl)

$(METAL_PNR)/m2_held.def: $(METAL_PNR)/m1_patch.odb flow/lib/metal_hold_wires.py
	$(call metal_stage,metal_hold_wires,$(OPENROAD_CMD) -python flow/lib/metal_hold_wires.py)

# Route, splice and check, in up to three rounds. Each round keeps the
# places of the previous round's faults clear, and the stage fails if
# the spliced layout still breaks a rule after the third.
METAL_ROUNDS   := 1 2 3

$(METAL_PNR)/m4_spliced.def: $(METAL_PNR)/m2_held.def $(METAL_BLOCK) flow/lib/metal_route.tcl \
    flow/lib/metal_splice.py flow/lib/metal_check.tcl flow/lib/metal_keepouts.py
	@rm -f $(METAL_PNR)/m3_keepouts.txt $@
	@for round in $(METAL_ROUNDS); do \
	    $(MAKE) --no-print-directory metal-round ROUND=$$round || exit 1; \
	    python3 flow/lib/metal_keepouts.py --report $(METAL_PNR)/reports/m4_spliced.drc.rpt \
	        --nets $(METAL_PNR)/changed_nets.txt --keepouts $(METAL_PNR)/m3_keepouts.txt; code=$$?; \
	    if [ $$code -eq 0 ]; then mv $(METAL_PNR)/m4_round.def $@; exit 0; fi; \
	    [ $$code -eq 3 ] || exit 1; \
	done; \
	echo "metal route: the spliced layout still breaks rules after $(words $(METAL_ROUNDS)) rounds"; exit 1

.PHONY: metal-round

metal-round:
	$(call metal_stage,metal_route_$(ROUND),$(PNR_CMD) flow/lib/metal_route.tcl)
	$(call metal_stage,metal_splice_$(ROUND),python3 flow/lib/metal_splice.py --patched $(METAL_PNR)/m1_patch.def \
	    --routed $(METAL_PNR)/m3_routed.def --nets $(METAL_PNR)/changed_nets.txt --out $(METAL_PNR)/m4_round.def)
	$(call metal_stage,metal_check_$(ROUND),$(PNR_CMD) flow/lib/metal_check.tcl)

$(METAL_PNR)/4_3_fill.odb: $(METAL_PNR)/m4_spliced.def $(METAL_BLOCK) flow/lib/metal_load.tcl
	$(call metal_stage,metal_load,$(PNR_CMD) flow/lib/metal_load.tcl)

# The flow's final stage on the fix's filled route: final database,
# DEF, netlist, parasitics and reports. The trees are release 2.1's, so
# no trim stage follows.
METAL_FINAL    := $(addprefix $(METAL_PNR)/,final.odb final.def final.v final.spef)

$(METAL_FINAL) &: $(METAL_PNR)/4_3_fill.odb $(METAL_BLOCK) flow/lib/final.tcl flow/lib/report.tcl \
    flow/lib/open_tree_stage.tcl flow/lib/open_stage.tcl
	$(call metal_stage,final,$(PNR_CMD) flow/lib/final.tcl)

$(METAL_PNR)/final.gds: $(METAL_PNR)/final.def flow/lib/merge_gds.py $(GDS_LIBRARIES)
	@mkdir -p $(METAL_LOGS)
	/usr/bin/time -f '%e s, %M kB' -o $(METAL_LOGS)/merge_gds.time \
	    $(PYTHON) flow/lib/merge_gds.py --def $< --top $(FLOW_DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(SPARE_DIR)/kit/lef/$(TECH_LEF_NAME) \
	    $$(ls $(SPARE_DIR)/kit/lef/*.lef | grep -v $(TECH_LEF_NAME) | sed 's/^/--lef /') \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram_256x64 \
	    --out $@.partial > $(METAL_LOGS)/merge_gds.log 2>&1 \
	    || { tail -n 20 $(METAL_LOGS)/merge_gds.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@echo "merge_gds: $$(cat $(METAL_LOGS)/merge_gds.time)"

$(METAL_PNR)/final.png: $(METAL_PNR)/final.def $(METAL_START)/1_floorplan.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_OVERLAY=$@.draw \
	    PICTURE_USED=$(METAL_PNR)/used_spares.txt \
	    PICTURE_REGIONS=$(METAL_START)/1_floorplan.def \
	    timeout 600 $(OPENROAD_CMD) scripts/layout_picture.tcl > $(METAL_LOGS)/picture_final.log 2>&1 \
	    || { tail -n 20 $(METAL_LOGS)/picture_final.log; exit 1; }

.PHONY: metal-patch metal-layout metal-final

metal-patch: spare-layout
	$(MAKE) --no-print-directory $(METAL_PNR)/m1_patch.odb

# Release 2.1's layout is brought up to date first, since the fix
# starts from its final database.
metal-layout: spare-layout metal-synth
	$(MAKE) --no-print-directory $(METAL_PNR)/final.gds $(METAL_PNR)/final.png

metal-final:
	$(MAKE) --no-print-directory $(METAL_PNR)/final.gds

# ==================================================================
# Testbench runs of the patched copy
# ==================================================================

.PHONY: metal-probe-bench

# The probe testbench of the patched copy, which reads the periods
# from the description beside it
metal-probe-bench: metal-source
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $(METAL_SRC)/tb/run_probe_bench.sh $(METAL_CHECKS)/probe_bench

# The spare report, the checks that read the used spares and the mask
# comparison
include flow/metal_report.mk
include flow/metal_checks.mk
include flow/mask_compare.mk

# ==================================================================
# Hand-off
# ==================================================================

.PHONY: metal-handoff metal-views-update metal-abstract

metal-handoff:
	$(METAL_MAKE) handoff

metal-views-update:
	$(METAL_MAKE) views-update

# The fix adds no pin and no metal above M5, so the abstract must equal
# release 1.0's but for SLVT implant layers.
metal-abstract:
	python3 scripts/compare_abstract.py --reference $(GRADE_ABSTRACT_REFERENCE) \
	    --abstract $(METAL_HANDOFF)/$(TOP).lef --allow-layers SLVTN SLVTP

# ==================================================================
# Own checks
# ==================================================================

# Release 2.2 keeps release 2.1's cells, so the checks that count cells
# by origin read the grade's synthesis.
METAL_NETLISTS := $(METAL_DIR)/synth/$(TOP).v $(METAL_PNR)/final.v
METAL_CHECKS_LIST := metal-probe-bench metal-bench-faults metal-reset-sim metal-scan-sim metal-slvt-share metal-check-floorplan \
                     metal-cell-breakdown metal-handoff-checks metal-abstract metal-insertion metal-report \
                     metal-report-probe metal-fault-checks metal-mask-compare metal-mask-probe metal-paths

.PHONY: metal-checks metal-reset-sim metal-slvt-share metal-handoff-checks metal-insertion

metal-checks:
	@status=0; failed=""; \
	for check in $(METAL_CHECKS_LIST); do \
	    taskset -c $(METAL_CPUS) $(MAKE) --no-print-directory $$check PROBE_JOBS=$(METAL_THREADS) \
	        || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "metal-checks: PASS, $(words $(METAL_CHECKS_LIST)) checks on $(METAL_PNR)"; \
	else \
	    echo "metal-checks: FAIL in$$failed"; \
	fi; \
	exit $$status

metal-reset-sim: metal-source
	RESET_SIM_DESIGN=$(METAL_SRC)/design.json RESET_SIM_PLUSARGS=+read_suspend \
	    $(MAKE) --no-print-directory reset-sim CHECKS_DIR=$(METAL_CHECKS) RESET_SIM_NETLISTS='$(METAL_NETLISTS)'

metal-slvt-share:
	$(MAKE) --no-print-directory slvt-share SLVT_NETLISTS='$(METAL_NETLISTS)'

# The hand-off's own checks print their stored verdicts.
metal-handoff-checks:
	@$(METAL_MAKE) --keep-going handoff
	@grep -h '^rule_report: ' $(METAL_HANDOFF)/$(TOP).rules.rpt
	@grep -h '^check_lef: ' $(METAL_HANDOFF)/work/check_lef/check_lef.log
	@grep -h '^check_liberty: ' $(foreach corner,$(HANDOFF_CORNERS),$(METAL_HANDOFF)/work/check_liberty/$(corner)/model.log)
	@echo "metal-handoff-checks: PASS, $$(wc -l < $(METAL_HANDOFF)/SHA256SUMS) views and reports in $(METAL_HANDOFF)/SHA256SUMS"

# The trees are release 2.1's: mean insertion at the port registers at
# SS, TT and FF within 10 ps of release 1.0's, and within 1 ps of
# release 2.1's.
metal-insertion:
	@$(MAKE) --no-print-directory clock-report CLOCK_CORNERS="slow typical fast" \
	    HANDOFF_DIR=$(METAL_CHECKS)/release_clocks > /dev/null
	@$(SPARE_MAKE) clock-report CLOCK_CORNERS="slow typical fast" HANDOFF_DIR=$(METAL_CHECKS)/spare_clocks > /dev/null
	@$(METAL_MAKE) clock-report CLOCK_CORNERS="slow typical fast" HANDOFF_DIR=$(METAL_CHECKS)/metal_clocks > /dev/null
	python3 scripts/compare_insertion.py --limit-ps 10 \
	    --reference $(METAL_CHECKS)/release_clocks/logs/clock_report.rpt \
	    --grade $(METAL_CHECKS)/metal_clocks/logs/clock_report.rpt
	python3 scripts/compare_insertion.py --limit-ps 1 \
	    --reference $(METAL_CHECKS)/spare_clocks/logs/clock_report.rpt \
	    --grade $(METAL_CHECKS)/metal_clocks/logs/clock_report.rpt

# ==================================================================
# Picture
# ==================================================================

.PHONY: metal-doc-picture

metal-doc-picture: $(METAL_PNR)/final.png
	@test -s $(METAL_PNR)/final.png.draw || { echo "metal-doc-picture: no outline drawing"; exit 1; }
	convert $(METAL_PNR)/final.png -draw "$$(cat $(METAL_PNR)/final.png.draw)" \
	    -resize 900x -colors 256 doc/images/layout_1ghz_metal.png

# Each fault patch of release 2.2's change is applied to a copy of the
# patched source, and the probe testbench, which runs every run of the
# run list, must fail on the change's own test. The copies live under
# the checks folder and are made afresh on every run.
METAL_BENCH_FAULTS := full_seen_unregistered:full_seen stall_enable_late:stall_enable \
                      stall_enable_missing:stall_enable revision_two:registers

.PHONY: metal-bench-faults

metal-bench-faults: metal-source
	@status=0; \
	for entry in $(METAL_BENCH_FAULTS); do \
	    fault=$${entry%%:*}; test=$${entry##*:}; copy=$(METAL_CHECKS)/bench_faults/$$fault; \
	    rm -rf $$copy; mkdir -p $$copy; \
	    cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/models $(METAL_SRC)/design.json $$copy/; \
	    if ! patch -d $$copy -p4 --no-backup-if-mismatch -s < tests/faults/$$fault.patch; then \
	        echo "metal-bench-faults: $$fault does not apply"; status=1; continue; \
	    fi; \
	    PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $$copy/tb/run_probe_bench.sh $$copy/bench > $$copy/bench.log 2>&1; code=$$?; \
	    said=$$(grep -h -m 1 "BENCH FAIL.*(test $$test," $$copy/bench/*.log 2>/dev/null | head -n 1); \
	    if [ $$code -ne 0 ] && grep -q '^PROBE-BENCH FAIL' $$copy/bench.log && [ -n "$$said" ]; then \
	        echo "metal-bench-faults: $$fault fails test $$test: $$said"; \
	    else \
	        echo "metal-bench-faults: $$fault does not fail test $$test (exit $$code)"; \
	        tail -n 3 $$copy/bench.log; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	    echo "metal-bench-faults: PASS, $(words $(METAL_BENCH_FAULTS)) faults each fail their test"; \
	else \
	    echo "metal-bench-faults: FAIL"; \
	fi; \
	exit $$status

# Setup and hold at the fix's endpoints in release 2.2 and at the same
# pins in release 2.1, on the flow's extracted wires
METAL_PATH_PINS := u_axi_regs.event_strobe[6]$$_SDFF_PP0_/D u_axi_regs.rdata[16]$$_DFFE_PP_/D \
                   u_axi_regs.rdata[0]$$_DFFE_PP_/D spare_051_flop_0/D spare_052_flop_0/D spare_062_flop_0/D \
                   spare_051_flop_0/SI spare_052_flop_0/SI spare_062_flop_0/SI \
                   u_axi_regs.fill_step[11]$$_SDFF_PP0_/SI u_engine.m_reference[14]$$_DFFE_PP_/SI \
                   u_axi_regs.counter[7].count[1]$$_SDFF_PP0_/SI

.PHONY: metal-paths

metal-paths:
	@mkdir -p $(METAL_CHECKS)
	@for release in spare metal; do \
	    pnr=$$([ $$release = spare ] && echo $(SPARE_PNR) || echo $(METAL_PNR)); \
	    $(GRADE_CLOCKS) FLOW_BLOCK=$(METAL) FLOW_KIT=$(SPARE_DIR)/kit FLOW_THREADS=$(METAL_THREADS) \
	        PATHS_DB=$$pnr/final.odb PATHS_SPEF=$$pnr/final.spef PATHS_REPORT=$(METAL_CHECKS)/paths_$$release.rpt \
	        PATHS_PINS='$(METAL_PATH_PINS)' timeout 900 taskset -c $(METAL_CPUS) $(PNR_CMD) scripts/metal_paths.tcl \
	        > $(METAL_CHECKS)/paths_$$release.log 2>&1 || { tail -n 20 $(METAL_CHECKS)/paths_$$release.log; exit 1; }; \
	done
	@printf '%-44s %10s %10s %10s %10s\n' endpoint "2.1 setup" "2.1 hold" "2.2 setup" "2.2 hold"
	@paste $(METAL_CHECKS)/paths_spare.rpt $(METAL_CHECKS)/paths_metal.rpt | awk 'NR > 1 { printf "%-44s %10s %10s %10s %10s\n", $$1, $$2, $$3, $$5, $$6 }'

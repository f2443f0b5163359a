# ------------------------------------------------------------------
# eco.mk
# Patched source copy and the ECO on the routed database
# ------------------------------------------------------------------

# ==================================================================
# Patched source
# ==================================================================

# The frozen RTL, testbench and SRAM model are copied under build/ and
# the patches of eco/ applied to the copy. The copy is remade when the
# content of any of them changes.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_DESIGN   := eco/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_ORIGINAL := $(sort $(wildcard rtl/*.v tb/* models/*.v))

$(ECO_SRC)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(ECO_ORIGINAL) $(ECO_PATCHES) $(ECO_DESIGN) | sha256sum | cut -c1-16); \
	echo $$sum | cmp -s - $@ || echo $$sum > $@

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models $@
	cp -r rtl tb models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|$(ECO_SRC)/||g' $(ECO_DESIGN) > $(ECO_SRC)/design.json
	touch $@

.PHONY: eco-source eco-probe-bench

eco-source: $(ECO_SRC)/applied

# The probe testbench of the patched copy, run from inside the copy
eco-probe-bench: eco-source
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash $(ECO_SRC)/tb/run_probe_bench.sh $(ECO_DIR)/checks/probe_bench

# ==================================================================
# Patched synthesis and the patch
# ==================================================================

# Synthesis of the patched copy runs with the block's own script and
# constraints into its own folder.
ECO_SYNTH    := $(ECO_DIR)/synth/$(TOP).v
ECO_PATCH    := $(ECO_DIR)/patch/patch.tcl
ECO_PNR      := $(ECO_DIR)/pnr
ECO_START    := $(FLOW_RESULTS)
ECO_LIBERTY  := $(foreach flavour,RVT LVT SLVT,$(call slow_libs,$(flavour)))

.PHONY: eco-synth eco-patch eco-layout

eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_DIR)/synth

# The cells of the change, read from the patched netlist against the
# netlist of the routed release database
$(ECO_PATCH): $(ECO_SYNTH) $(ECO_START)/final.v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --new $(ECO_SYNTH) --placed $(ECO_START)/final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --clock clk_core --clock clk_axi \
	    --tcl $@.partial --report $(@D)/report.txt --work $(@D) > $(@D)/eco_patch.log 2>&1 \
	    || { tail -n 20 $(@D)/eco_patch.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@tail -n 1 $(@D)/eco_patch.log

eco-patch: eco-synth
	$(MAKE) --no-print-directory $(ECO_PATCH)

# ==================================================================
# ECO layout
# ==================================================================

# The ECO script's steps around the flow's detailed route, then its fill and final
# stages on the ECO database. Each keeps its log and run time beside
# the release layout's.
ECO_LOGS     := $(ECO_PNR)/logs

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_PNR)/reports
	FLOW_RESULTS=$(ECO_PNR) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_STEP=$(3) \
	    /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/$(1).time \
	    taskset -c $(PNR_CPUS) $(PNR_CMD) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
	@grep '^eco: [a-z0-9 ,]*\(ns\|rewired\|touched\|removed\|wires\)$$' $(ECO_LOGS)/$(1).log || true
	@echo "$(1): $$(cat $(ECO_LOGS)/$(1).time)"
endef

ECO_SCRIPT   := flow/umtata_rpi/eco.tcl

$(ECO_PNR)/eco_1_patch.odb: $(ECO_PATCH) $(ECO_START)/final.odb $(ECO_SCRIPT) $(TREE_FILES)
	$(call eco_stage,eco_patch,$(ECO_SCRIPT),patch)

$(ECO_PNR)/route/4_1_global_route.odb: $(ECO_PNR)/eco_1_patch.odb $(ECO_SCRIPT) $(TREE_FILES) $(FLOW_SCAN_SDC)
	$(call eco_stage,eco_shift,$(ECO_SCRIPT),shift)

# The first detailed route runs in a folder of its own, so that the
# timing step's route takes the name that the fill stage reads.
$(ECO_PNR)/route/4_2_route.odb: $(ECO_PNR)/route/4_1_global_route.odb $(TREE_FILES) flow/lib/detail_route.tcl
	@mkdir -p $(ECO_PNR)/route/reports
	FLOW_RESULTS=$(ECO_PNR)/route /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/detail_route.time \
	    taskset -c $(PNR_CPUS) $(PNR_CMD) flow/lib/detail_route.tcl > $(ECO_LOGS)/detail_route.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/detail_route.log; exit 1; }
	@grep '^detail route:' $(ECO_LOGS)/detail_route.log
	@echo "detail_route: $$(cat $(ECO_LOGS)/detail_route.time)"

$(ECO_PNR)/4_2_route.odb: $(ECO_PNR)/route/4_2_route.odb $(ECO_SCRIPT) $(TREE_FILES)
	$(call eco_stage,eco_timing,$(ECO_SCRIPT),timing)

$(ECO_PNR)/4_3_fill.odb: $(ECO_PNR)/4_2_route.odb $(TREE_FILES) flow/lib/fill.tcl
	$(call eco_stage,fill,flow/lib/fill.tcl,fill)

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef &: \
    $(ECO_PNR)/4_3_fill.odb $(TREE_FILES) flow/lib/final.tcl flow/lib/report.tcl
	$(call eco_stage,final,flow/lib/final.tcl,final)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/lib/merge_gds.py $(GDS_LIBRARIES)
	@mkdir -p $(ECO_LOGS)
	/usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/merge_gds.time \
	    $(PYTHON) flow/lib/merge_gds.py --def $< --top $(FLOW_DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(FLOW_KIT)/lef/$(TECH_LEF_NAME) \
	    $$(ls $(FLOW_KIT)/lef/*.lef | grep -v $(TECH_LEF_NAME) | sed 's/^/--lef /') \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram_256x64 \
	    --out $@.partial > $(ECO_LOGS)/merge_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/merge_gds.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@echo "merge_gds: $$(cat $(ECO_LOGS)/merge_gds.time)"

$(ECO_PNR)/final.png: $(ECO_PNR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    timeout 600 $(OPENROAD_CMD) scripts/layout_picture.tcl > $(ECO_LOGS)/picture_final.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/picture_final.log; exit 1; }

# The release layout is brought up to date first, since the ECO
# starts from its routed database.
eco-layout: eco-patch
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory $(ECO_PNR)/final.gds $(ECO_PNR)/final.png

# ------------------------------------------------------------------
# flow.mk
# Layout stages of umtata_rpi, from kit rules to GDS
# ------------------------------------------------------------------

# ==================================================================
# Commands and settings
# ==================================================================

PNR_CMD       ?= openroad -exit
OPENROAD_CMD  ?= openroad -exit -no_splash
PNR_THREADS   ?= 8
PNR_CPUS      ?= 0-7

FLOW_DESIGN   ?= umtata_rpi
FLOW_BLOCK    ?= $(FLOW_DESIGN)
FLOW_NETLIST  ?= $(or $(SYNTH_NETLIST),build/synth/$(FLOW_DESIGN).v)
FLOW_SDC      ?= constraints/$(FLOW_DESIGN).func.sdc
FLOW_SCAN_SDC ?= constraints/$(FLOW_DESIGN).shift.sdc
FLOW_RESULTS  ?= build/pnr
FLOW_KIT      ?= build/kit

export FLOW_DESIGN FLOW_BLOCK FLOW_NETLIST FLOW_SDC FLOW_SCAN_SDC FLOW_RESULTS FLOW_KIT
export FLOW_THREADS = $(PNR_THREADS)

BLOCK_DIR     := flow/$(FLOW_BLOCK)
LOG_DIR       := $(FLOW_RESULTS)/logs

# One stage: its script runs pinned to PNR_CPUS, and its log, run time
# and peak memory go to the log folder.
define run_stage
	@mkdir -p $(LOG_DIR) $(FLOW_RESULTS)/reports
	/usr/bin/time -f '%e s, %M kB' -o $(LOG_DIR)/$(1).time \
	    taskset -c $(PNR_CPUS) $(PNR_CMD) flow/lib/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(LOG_DIR)/$(1).time)"
endef

# ==================================================================
# Kit and rules
# ==================================================================

KIT_RULES     := $(FLOW_KIT)/rules.tcl
# A grade's block files build on the release's, and a base block's on
# those of the blocks named in FLOW_BASE_BLOCKS, so all are inputs.
FLOW_BASE_BLOCKS ?=
BLOCK_FILES    = $(sort $(BLOCK_DIR)/$(1) $(foreach base,$(FLOW_BASE_BLOCKS),flow/$(base)/$(1)) flow/$(FLOW_DESIGN)/$(1))
SETUP_FILES   := $(call BLOCK_FILES,setup.tcl) flow/lib/read_kit.tcl
STAGE_FILES   := $(SETUP_FILES) flow/lib/open_stage.tcl $(KIT_RULES) $(FLOW_SDC)

$(KIT_RULES): flow/rules/kit_rules.tcl $(SETUP_FILES)
	@mkdir -p $(FLOW_KIT)
	taskset -c $(PNR_CPUS) $(PNR_CMD) flow/rules/kit_rules.tcl > $(FLOW_KIT)/kit_rules.log 2>&1 \
	    || { tail -n 30 $(FLOW_KIT)/kit_rules.log; exit 1; }

# ==================================================================
# Stages
# ==================================================================

FLOORPLAN_OUT := $(addprefix $(FLOW_RESULTS)/,1_floorplan.odb 1_floorplan.def)
PLACE_OUT     := $(addprefix $(FLOW_RESULTS)/,2_place.odb 2_place.def 2_place.v)
CTS_OUT       := $(addprefix $(FLOW_RESULTS)/,3_cts.odb 3_cts.def)
GROUTE_OUT    := $(addprefix $(FLOW_RESULTS)/,4_1_global_route.odb 4_1_global_route.def 4_1_global_route.guide)
ROUTE_OUT     := $(addprefix $(FLOW_RESULTS)/,4_2_route.odb 4_2_route.def)
FILL_OUT      := $(addprefix $(FLOW_RESULTS)/,4_3_fill.odb 4_3_fill.def)
FINAL_OUT     := $(addprefix $(FLOW_RESULTS)/,final.odb final.def final.v final.spef)

$(FLOORPLAN_OUT) &: $(FLOW_NETLIST) $(SETUP_FILES) $(KIT_RULES) $(FLOW_SDC) \
    flow/lib/floorplan.tcl $(call BLOCK_FILES,floorplan.tcl) flow/lib/power_grid.tcl flow/lib/strap_positions.tcl
	$(call run_stage,floorplan)

$(FLOW_RESULTS)/2_1_scan.odb: $(FLOW_RESULTS)/1_floorplan.odb $(STAGE_FILES) flow/lib/scan_swap.tcl
	$(call run_stage,scan_swap)

$(FLOW_RESULTS)/2_2_global_place.odb: $(FLOW_RESULTS)/2_1_scan.odb $(STAGE_FILES) \
    flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/scan_enable_tree.tcl
	$(call run_stage,global_place)

# A block with a spare-cell base (FLOW_SPARES = 1) creates its spares
# after global placement, in a stage of their own.
FLOW_SPARES   ?= 0
PLACED_STAGE  := $(if $(filter 1,$(FLOW_SPARES)),2_2_spares,2_2_global_place)
export FLOW_PLACED_STAGE = $(PLACED_STAGE)

$(FLOW_RESULTS)/2_2_spares.odb: $(FLOW_RESULTS)/2_2_global_place.odb $(STAGE_FILES) flow/lib/spares.tcl
	$(call run_stage,spares)

$(FLOW_RESULTS)/2_3_repair_design.odb: $(FLOW_RESULTS)/$(PLACED_STAGE).odb $(STAGE_FILES) \
    flow/lib/repair_design.tcl
	$(call run_stage,repair_design)

$(PLACE_OUT) &: $(FLOW_RESULTS)/2_3_repair_design.odb $(STAGE_FILES) \
    flow/lib/detail_place.tcl flow/lib/join_regions.tcl flow/lib/report.tcl
	$(call run_stage,detail_place)

# Behind the tree every stage times the slow and fast corners.
TREE_FILES    := $(STAGE_FILES) flow/lib/open_tree_stage.tcl

$(FLOW_RESULTS)/3_1_clock_tree.odb: $(FLOW_RESULTS)/2_place.odb $(STAGE_FILES) \
    flow/lib/clock_tree.tcl $(call BLOCK_FILES,clock.tcl)
	$(call run_stage,clock_tree)

$(FLOW_RESULTS)/3_2_clock_repair.odb: $(FLOW_RESULTS)/3_1_clock_tree.odb $(TREE_FILES) \
    flow/lib/clock_repair.tcl flow/lib/report.tcl
	$(call run_stage,clock_repair)

$(CTS_OUT) &: $(FLOW_RESULTS)/3_2_clock_repair.odb $(TREE_FILES) $(FLOW_SCAN_SDC) \
    flow/lib/shift_hold.tcl
	$(call run_stage,shift_hold)

$(GROUTE_OUT) &: $(FLOW_RESULTS)/3_cts.odb $(TREE_FILES) \
    flow/lib/global_route.tcl flow/lib/report.tcl
	$(call run_stage,global_route)

$(ROUTE_OUT) &: $(FLOW_RESULTS)/4_1_global_route.odb $(TREE_FILES) flow/lib/detail_route.tcl
	$(call run_stage,detail_route)

$(FILL_OUT) &: $(FLOW_RESULTS)/4_2_route.odb $(TREE_FILES) flow/lib/fill.tcl
	$(call run_stage,fill)

# A grade that keeps another release's clock insertion trims clk_axi
# on the extracted wires of the final database. Any other block leaves
# the stage at once.
$(FINAL_OUT) &: $(FLOW_RESULTS)/4_3_fill.odb $(TREE_FILES) \
    flow/lib/final.tcl flow/lib/report.tcl flow/lib/clock_trim.tcl
	$(call run_stage,final)
	$(call run_stage,clock_trim)

# ==================================================================
# GDS
# ==================================================================

# KLayout streams the routed DEF with the platform's layer map and puts
# the kit's cell layouts in as instances. The SRAM has no layout in the
# platform and stays an empty cell, which sign-off takes as its LEF pins.
PYTHON        ?= python3
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
GDS_LIBRARIES := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TECH_LEF_NAME := asap7_tech_1x_201209.lef

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.def flow/lib/merge_gds.py $(GDS_LIBRARIES)
	@mkdir -p $(LOG_DIR)
	/usr/bin/time -f '%e s, %M kB' -o $(LOG_DIR)/merge_gds.time \
	    $(PYTHON) flow/lib/merge_gds.py --def $< --top $(FLOW_DESIGN) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(FLOW_KIT)/lef/$(TECH_LEF_NAME) \
	    $$(ls $(FLOW_KIT)/lef/*.lef | grep -v $(TECH_LEF_NAME) | sed 's/^/--lef /') \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box fakeram_256x64 \
	    --out $@.partial > $(LOG_DIR)/merge_gds.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/merge_gds.log; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	@echo "merge_gds: $$(cat $(LOG_DIR)/merge_gds.time)"

# ==================================================================
# Picture and own checks
# ==================================================================

# Each picture comes with its outline drawing (NAME.png.draw), which
# outlines the macros and the regions of the floorplan.
$(FLOW_RESULTS)/%.png: $(FLOW_RESULTS)/%.def $(FLOW_RESULTS)/1_floorplan.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_OVERLAY=$@.draw \
	    PICTURE_REGIONS=$(FLOW_RESULTS)/1_floorplan.def \
	    timeout 600 $(OPENROAD_CMD) scripts/layout_picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/picture_$*.log; exit 1; }

# The pictures of the documents are the layout pictures with their
# outlines, scaled to 900 pixels wide in 256 colours.
doc-pictures: $(FLOW_RESULTS)/2_place.png $(FLOW_RESULTS)/final.png
	@for picture in $^; do \
	    test -s $$picture.draw || { echo "doc-pictures: no outline drawing $$picture.draw"; exit 1; }; \
	done
	convert $(FLOW_RESULTS)/2_place.png -draw "$$(cat $(FLOW_RESULTS)/2_place.png.draw)" \
	    -resize 900x -colors 256 doc/images/placed.png
	convert $(FLOW_RESULTS)/final.png -draw "$$(cat $(FLOW_RESULTS)/final.png.draw)" \
	    -resize 900x -colors 256 doc/images/layout.png

# The check reads whatever DEFs are there and fails on a missing one.
check-floorplan:
	@mkdir -p $(LOG_DIR)
	@status=0; \
	for stage in 1_floorplan 2_place; do \
	    CHECK_DEF=$(FLOW_RESULTS)/$$stage.def timeout 600 $(OPENROAD_CMD) scripts/check_floorplan.tcl \
	        > $(LOG_DIR)/check_$$stage.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|check_floorplan|Error)' $(LOG_DIR)/check_$$stage.log; \
	done; \
	exit $$status

# Placed instances by origin against the synthesized netlist; it fails
# on an instance of no known origin.
cell-breakdown: $(FLOW_RESULTS)/final.def
	$(PYTHON) scripts/cell_breakdown.py --synth $(FLOW_NETLIST) --def $<

# ==================================================================
# Targets
# ==================================================================

.PHONY: kit floorplan place cts global-route route fill final gds layout layout-picture check-floorplan \
        cell-breakdown doc-pictures

kit: $(KIT_RULES)

floorplan: $(FLOORPLAN_OUT)

place: $(PLACE_OUT) $(FLOW_RESULTS)/2_place.png

cts: $(CTS_OUT)

global-route: $(GROUTE_OUT)

route: $(ROUTE_OUT)

fill: $(FILL_OUT)

final: $(FINAL_OUT)

gds: $(FLOW_RESULTS)/final.gds

layout: place gds $(FLOW_RESULTS)/final.png

layout-picture: $(FLOW_RESULTS)/2_place.png $(FLOW_RESULTS)/final.png

# ==================================================================
# Hand-off checks
# ==================================================================

# The rule and clock reports come with the hand-off targets, once
# those are part of the flow.
ifneq ($(wildcard flow/handoff.mk),)
include flow/handoff.mk
HANDOFF_CHECKS := rule-report clock-report
endif

# ------------------------------------------------------------------
# flow.mk
# Layout stages of umtata_rpi, from kit rules to placement
# ------------------------------------------------------------------

# ==================================================================
# Commands and settings
# ==================================================================

PNR_CMD       ?= openroad -exit
OPENROAD_CMD  ?= openroad -exit -no_splash
PNR_THREADS   ?= 8
PNR_CPUS      ?= 0-7

FLOW_DESIGN   ?= umtata_rpi
FLOW_NETLIST  ?= $(or $(SYNTH_NETLIST),build/synth/$(FLOW_DESIGN).v)
FLOW_SDC      ?= constraints/$(FLOW_DESIGN).func.sdc
FLOW_RESULTS  ?= build/pnr
FLOW_KIT      ?= build/kit

export FLOW_DESIGN FLOW_NETLIST FLOW_SDC FLOW_RESULTS FLOW_KIT
export FLOW_THREADS = $(PNR_THREADS)

BLOCK_DIR     := flow/$(FLOW_DESIGN)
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
SETUP_FILES   := $(BLOCK_DIR)/setup.tcl flow/lib/read_kit.tcl
STAGE_FILES   := $(SETUP_FILES) flow/lib/open_stage.tcl $(KIT_RULES) $(FLOW_SDC)

$(KIT_RULES): flow/rules/kit_rules.tcl $(BLOCK_DIR)/setup.tcl
	@mkdir -p $(FLOW_KIT)
	taskset -c $(PNR_CPUS) $(PNR_CMD) flow/rules/kit_rules.tcl > $(FLOW_KIT)/kit_rules.log 2>&1 \
	    || { tail -n 30 $(FLOW_KIT)/kit_rules.log; exit 1; }

# ==================================================================
# Stages
# ==================================================================

FLOORPLAN_OUT := $(addprefix $(FLOW_RESULTS)/,1_floorplan.odb 1_floorplan.def)
PLACE_OUT     := $(addprefix $(FLOW_RESULTS)/,2_place.odb 2_place.def 2_place.v)

$(FLOORPLAN_OUT) &: $(FLOW_NETLIST) $(SETUP_FILES) $(KIT_RULES) $(FLOW_SDC) \
    flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl flow/lib/power_grid.tcl
	$(call run_stage,floorplan)

$(FLOW_RESULTS)/2_1_scan.odb: $(FLOW_RESULTS)/1_floorplan.odb $(STAGE_FILES) flow/lib/scan_swap.tcl
	$(call run_stage,scan_swap)

$(FLOW_RESULTS)/2_2_global_place.odb: $(FLOW_RESULTS)/2_1_scan.odb $(STAGE_FILES) \
    flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/scan_enable_tree.tcl
	$(call run_stage,global_place)

$(FLOW_RESULTS)/2_3_repair_design.odb: $(FLOW_RESULTS)/2_2_global_place.odb $(STAGE_FILES) \
    flow/lib/repair_design.tcl
	$(call run_stage,repair_design)

$(PLACE_OUT) &: $(FLOW_RESULTS)/2_3_repair_design.odb $(STAGE_FILES) \
    flow/lib/detail_place.tcl flow/lib/report.tcl
	$(call run_stage,detail_place)

# ==================================================================
# Picture and own checks
# ==================================================================

$(FLOW_RESULTS)/2_place.png: $(FLOW_RESULTS)/2_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	    timeout 300 $(OPENROAD_CMD) scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }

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

# ==================================================================
# Targets
# ==================================================================

.PHONY: kit floorplan place layout-picture check-floorplan

kit: $(KIT_RULES)

floorplan: $(FLOORPLAN_OUT)

place: $(PLACE_OUT) $(FLOW_RESULTS)/2_place.png

layout-picture: $(FLOW_RESULTS)/2_place.png

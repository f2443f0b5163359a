# ------------------------------------------------------------------
# mask_compare.mk
# Mask comparison of release 2.2 against 2.1, and its probe
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

MASK_COMPARE_REFERENCE ?= $(SPARE_PNR)/final.gds
MASK_COMPARE_LAYOUT    ?= $(METAL_PNR)/final.gds
MASK_COMPARE_REPORT    ?= $(METAL_CHECKS)/mask_compare.rpt
MASK_COMPARE_LAYERS    ?= $(FLOW_HOME)/platforms/asap7/KLayout
MASK_COMPARE_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MASK_COMPARE_CPUS      ?= $(METAL_CPUS)
MASK_COMPARE_THREADS   ?= $(METAL_THREADS)
MASK_PROBE_DIR         ?= $(METAL_CHECKS)/mask_probe
MASK_PROBE_LAYER       ?= 55/0
MASK_PROBE_SHIFT       ?= 0.048 0

# The probe moves one V5 cut across the vertical M5 tracks by their
# pitch in the technology LEF, onto the next track.

# Comparison of the reference GDS $(1) with the GDS $(2), report into $(3)
mask_compare = taskset -c $(MASK_COMPARE_CPUS) $(MASK_COMPARE_PYTHON) scripts/mask_compare.py \
    --reference $(1) --layout $(2) --out $(3) --threads $(MASK_COMPARE_THREADS) \
    --lyp $(MASK_COMPARE_LAYERS)/asap7.lyp --lyt $(MASK_COMPARE_LAYERS)/asap7.lyt

# ==================================================================
# Comparison and probe
# ==================================================================

.PHONY: metal-mask-compare metal-mask-probe

metal-mask-compare:
	@mkdir -p $(dir $(MASK_COMPARE_REPORT))
	@rm -f $(MASK_COMPARE_REPORT)
	@$(call mask_compare,$(MASK_COMPARE_REFERENCE),$(MASK_COMPARE_LAYOUT),$(MASK_COMPARE_REPORT))

# The faulty copy of release 2.2 is held against release 2.1 like the
# release itself, and the comparison must fail on the moved cut.
metal-mask-probe:
	@mkdir -p $(MASK_PROBE_DIR)
	@rm -f $(MASK_PROBE_DIR)/final.gds $(MASK_PROBE_DIR)/mask_compare.rpt
	@taskset -c $(MASK_COMPARE_CPUS) $(MASK_COMPARE_PYTHON) scripts/mask_fault_copy.py \
	    --gds $(MASK_COMPARE_LAYOUT) --layer $(MASK_PROBE_LAYER) --shift-um $(MASK_PROBE_SHIFT) \
	    --out $(MASK_PROBE_DIR)/final.gds
	@report=$(MASK_PROBE_DIR)/mask_compare.rpt; \
	$(call mask_compare,$(MASK_COMPARE_REFERENCE),$(MASK_PROBE_DIR)/final.gds,$$report) > /dev/null; status=$$?; \
	grep -E '^FAIL ' $$report; \
	tail -n 2 $$report; \
	if [ $$status -ne 0 ] && grep -qE '^FAIL +[^ ]+ +$(MASK_PROBE_LAYER) ' $$report; then \
	    echo "metal-mask-probe: PASS, the comparison fails on $(MASK_PROBE_LAYER) with one cut moved"; \
	else \
	    echo "metal-mask-probe: FAIL, the comparison does not fail on $(MASK_PROBE_LAYER) with one cut moved"; \
	    exit 1; \
	fi

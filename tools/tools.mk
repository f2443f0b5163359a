# ----------------------------------------------------------------
# tools.mk
# Tool commands, synthesis and equivalence recipes
# ----------------------------------------------------------------

# ================================================================
# Commands
# ================================================================

SYNTH_CMD  := gatesyn
EQUIV_CMD  := eqcheck
PNR_CMD    := laypnr -no_init -exit
SIM_CMD    := poppy sim

TOOL_VERSIONS = $(shell gatesyn --version; eqcheck --version)

# ================================================================
# Inputs
# ================================================================

export FLOW_HOME ?= /opt/orfs/flow

TOP        := umtata_rpi
DESIGN_JSON ?= design.json
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC   := constraints/$(TOP).func.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS   := SEQ INVBUF SIMPLE AO OA
SRAM_LIB      := $(ASAP7_LIB_DIR)/fakeram_256x64.lib

empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner Liberty of one threshold flavour
slow_libs = $(foreach group,$(CELL_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2*.lib*))

# Content of a list of files, tool versions and settings, as one sum
content_sum = $(shell { echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum | cut -c1-16)

# A stamp that is rewritten only when the sum changes, so that a stage
# is redone on new content and never on a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

.PHONY: FORCE
FORCE:

# ================================================================
# Synthesis
# ================================================================

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_VT      := RVT LVT
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) tools/synth.tcl

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call write_stamp,$(call content_sum,$(SYNTH_INPUTS),$(strip $(SYNTH_VT) $(CLK_CORE_PERIOD_PS) $(CLK_AXI_PERIOD_PS))))

# A constraint that synthesis cannot read is only a warning. The run
# record turns it into a failed run.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(SYNTH_CMD) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(FUNC_SDC) "$(SYNTH_VT)" $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

# ================================================================
# Equivalence
# ================================================================

# The check runs in the real build folder with every input below it,
# because the checker refuses paths through a symbolic link.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_DIR     ?= build/equiv
EQUIV_HOME     = $(patsubst build/%,%,$(EQUIV_DIR))
EQUIV_VT      := RVT LVT SLVT
EQUIV_LIBS     = $(foreach vt,$(EQUIV_VT),$(call slow_libs,$(vt))) $(SRAM_LIB)
EQUIV_DROPPED := scan_out
EQUIV_INPUTS   = $(RTL_FILES) $(EQUIV_NETLIST) tools/equiv_job.yaml tools/drop_outputs.tcl

$(EQUIV_DIR)/inputs.sum: FORCE $(EQUIV_NETLIST)
	$(call write_stamp,$(call content_sum,$(EQUIV_INPUTS),$(EQUIV_NETLIST) $(EQUIV_VT)))

$(EQUIV_DIR)/passed: $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs.sum
	rm -rf $@ $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	$(SYNTH_CMD) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_DROPPED)) \
	    --findings $(EQUIV_DIR)/reference/findings.txt \
	    -o $(EQUIV_DIR)/reference/$(TOP).v $(RTL_FILES) \
	    > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(EQUIV_DIR)/reference.log; exit 1; }
	@test -f $(EQUIV_DIR)/reference/findings.txt
	@if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference/findings.txt; then \
	    echo "Note: the RTL leaves the values above open, so an x of the reference matches any value"; \
	    echo dont_care > $(EQUIV_DIR)/golden_x; \
	else \
	    echo free > $(EQUIV_DIR)/golden_x; \
	fi
	tclsh tools/drop_outputs.tcl $(TOP) $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist/$(TOP).v $(EQUIV_DROPPED)
	sed -e 's|@TOP@|$(TOP)|g' \
	    -e 's|@REFERENCE@|$(EQUIV_HOME)/reference/$(TOP).v|g' \
	    -e 's|@NETLIST@|$(EQUIV_HOME)/netlist/$(TOP).v|g' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))|g" \
	    -e "s|@GOLDEN_X@|$$(cat $(EQUIV_DIR)/golden_x)|g" \
	    -e 's|@HINTS@|$(patsubst build/%,%,$(EQUIV_HINTS))|g' \
	    -e 's|@REPORT@|$(EQUIV_HOME)/report.json|g' \
	    -e 's|@LOG@|$(EQUIV_HOME)/check.log|g' \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath build) && /usr/bin/time -f '%e s, %M kB' -o $(EQUIV_HOME)/time.txt \
	    $(EQUIV_CMD) --config $(EQUIV_HOME)/job.yaml > $(EQUIV_HOME)/run.log 2>&1 \
	    || { tail -n 20 $(EQUIV_HOME)/run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log
	@cat $(EQUIV_DIR)/time.txt
	touch $@

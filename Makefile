# ----------------------------------------------------------------
# Makefile
# Build and check targets of umtata_rpi
# ----------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# ================================================================
# Includes
# ================================================================

# Tool commands and recipes come first, the layout stages after them,
# so that the layout can name the netlist and the commands.
include tools/tools.mk
include tools/checks.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
place:
	@echo "flow/flow.mk is missing, so no layout stage can run" >&2
	@exit 1
endif

# ================================================================
# Stages
# ================================================================

.PHONY: synth equiv place early signoff clean

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/passed

place: synth

# ================================================================
# Sign-off
# ================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
EARLY_INPUT    ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

signoff: synth
	signoff run $(SIGNOFF_CONFIG)

# ================================================================
# Clean
# ================================================================

clean:
	rm -rf build/synth build/equiv build/pnr build/kit build/signoff

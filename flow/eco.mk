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

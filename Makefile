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

# The patched copy and the ECO of release 1.1
include flow/eco.mk

# The 1 GHz grade of release 1.1
include flow/grade.mk

# The spare-cell base of the grade
include flow/spare.mk

# The metal-only fix on the spare base
include flow/metal.mk

# The grade with edge-asserted clears, laid out anew, and its timed
# reset sweep
include flow/reset.mk
include flow/reset_timing.mk

# ================================================================
# Stages
# ================================================================

.PHONY: synth equiv place early signoff probe-bench clean

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/passed

place: synth

# ================================================================
# Probe testbench
# ================================================================

# The testbench under a top that samples the ten SRAM wrappers and
# preloads wrap states, so that every run also judges the SRAM enables
# of every cycle and a wraps run crosses the sequence and counter wraps.
# It stays out of the sign-off bench, which may not reach inside the
# design and reruns on flat netlists.
PROBE_JOBS ?= 8

probe-bench:
	PROBE_BENCH_JOBS=$(PROBE_JOBS) bash tb/run_probe_bench.sh build/checks/probe_bench

# ================================================================
# Sign-off
# ================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_suspend.toml
EARLY_INPUT    ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# The whole layout is built to GDS first, then the hand-off views,
# which the sign-off run compares with the committed copies in views/.
# The hand-off stops while the rule report fails, and the sign-off run
# and the project's own checks run whatever the verdict. Release 1.1
# follows on the same routed database: the ECO, its sign-off run and its
# own checks. The 1 GHz grade and then its spare-cell base are laid out
# beside release 1.0 on the other cores, since the base reads the
# grade's synthesis, and release 2.3 follows with its own synthesis on
# the same cores. The ECO and the hand-offs of the grade, the base and
# release 2.3 are built while release 1.0 is signed off. Sign-off runs
# one configuration at a time, and the own checks of each configuration
# run beside the next one's sign-off, release 2.3's beside its own, each
# into its log under build/checks/signoff, printed when it ends. Any
# failure fails the target. Release 2.2's fix in metal, which release
# 2.3 replaces in the chip, is no longer built here.
SIGNOFF_JOBS ?= 8
OWN_CHECKS    = probe-bench reset-sim scan-sim slvt-share check-floorplan cell-breakdown $(HANDOFF_CHECKS)
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml
SPARE_CONFIG := signoff/$(TOP)_1ghz_spare.toml
RST_CONFIG   := signoff/$(TOP)_1ghz_reset.toml
SIGNOFF_LOGS := build/checks/signoff

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ $(MAKE) --no-print-directory grade-layout > $(SIGNOFF_LOGS)/grade_layout.log 2>&1 \
	    && $(MAKE) --no-print-directory spare-layout > $(SIGNOFF_LOGS)/spare_layout.log 2>&1 \
	    && $(MAKE) --no-print-directory rst-layout > $(SIGNOFF_LOGS)/rst_layout.log 2>&1; } & grade=$$!; \
	$(MAKE) --no-print-directory layout || { echo "signoff: layout failed"; status=1; }; \
	wait $$grade || { tail -n 20 $(SIGNOFF_LOGS)/grade_layout.log $(SIGNOFF_LOGS)/spare_layout.log \
	    $(SIGNOFF_LOGS)/rst_layout.log; echo "signoff: grade-layout, spare-layout or rst-layout failed"; status=1; }; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory eco-layout > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 & eco=$$!; \
	{ $(MAKE) --no-print-directory grade-handoff > $(SIGNOFF_LOGS)/grade_handoff.log 2>&1 \
	    && $(MAKE) --no-print-directory spare-handoff > $(SIGNOFF_LOGS)/spare_handoff.log 2>&1 \
	    && $(MAKE) --no-print-directory rst-handoff > $(SIGNOFF_LOGS)/rst_handoff.log 2>&1; } & grade=$$!; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: handoff failed"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	{ failed=0; for check in $(OWN_CHECKS); do \
	      $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
	  done; exit $$failed; } > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & own=$$!; \
	wait $$eco || { tail -n 20 $(SIGNOFF_LOGS)/eco_layout.log; echo "signoff: eco-layout failed"; status=1; }; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.log; \
	$(MAKE) --no-print-directory eco-checks > $(SIGNOFF_LOGS)/eco_checks.log 2>&1 & eco=$$!; \
	wait $$grade || { tail -n 20 $(SIGNOFF_LOGS)/grade_handoff.log $(SIGNOFF_LOGS)/spare_handoff.log \
	    $(SIGNOFF_LOGS)/rst_handoff.log; echo "signoff: grade-handoff, spare-handoff or rst-handoff failed"; status=1; }; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/eco_checks.log; \
	$(MAKE) --no-print-directory grade-checks > $(SIGNOFF_LOGS)/grade_checks.log 2>&1 & grade=$$!; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$grade || status=1; \
	cat $(SIGNOFF_LOGS)/grade_checks.log; \
	{ $(MAKE) --no-print-directory spare-checks > $(SIGNOFF_LOGS)/spare_checks.log 2>&1; spare=$$?; \
	  $(MAKE) --no-print-directory rst-checks > $(SIGNOFF_LOGS)/rst_checks.log 2>&1 || spare=1; \
	  exit $$spare; } & checks=$$!; \
	signoff run $(RST_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || { echo "signoff: spare-checks or rst-checks failed"; status=1; }; \
	cat $(SIGNOFF_LOGS)/spare_checks.log $(SIGNOFF_LOGS)/rst_checks.log; \
	exit $$status

# ================================================================
# Clean
# ================================================================

clean:
	rm -rf build/synth build/equiv build/pnr build/kit build/signoff build/1ghz build/1ghz_spare build/1ghz_metal build/metal \
	    build/1ghz_reset build/reset

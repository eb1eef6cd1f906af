# Turnstone-QRE block build
SHELL := /bin/bash
# thread counts are pinned: the recorded figures (runs/signoff.csv) were made
# at these defaults, and placement and routing are repeatable only at a fixed
# count
NUM_CORES ?= 12
BUILD := build
SIGNOFF_JOBS ?= 8

.PHONY: xcheck cdc-check all test test-function test-flow test-early model sim synth place signoff signoff-slice signoff-top signoff-checks views clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk
-include flow/backend.mk
-include flow/checks/checks.mk
-include tests/scan/scan.mk

# ci: function checks at both levels, the slice through global placement, early checks
test: test-function xcheck cdc-check test-flow test-early

test-function:
	signoff run signoff/qre_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_slice_function
	signoff run signoff/qre_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_function

# the slice through global placement, its constraints and floorplan targets
test-flow: flow-ci

# constraints and taps before routing: the placed slice, the synthesized top
SLICE_EARLY_DB := $(BUILD)/flow/qre_slice/results/asap7/qre_slice/main/3_3_place_gp.odb
TOP_EARLY_NETLIST := $(BUILD)/flow/qre_top/results/asap7/qre_top/main/1_2_yosys.v

test-early: test-flow
	signoff run signoff/qre_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_EARLY_DB) --out $(BUILD)/signoff/ci_slice_early
	$(MAKE) --no-print-directory top-synth
	@# CI has no routed slice, so the top's early check reads the placed slice's views
	for view in $(PLACED_VIEW_DIR)/qre_slice*; do [ -e $(VIEW_DIR)/$$(basename $$view) ] || cp $$view $(VIEW_DIR)/; done
	signoff run signoff/qre_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_NETLIST) --out $(BUILD)/signoff/ci_top_early

clean:
	rm -rf $(BUILD)/*

# four-state check of the reset values of every control output
xcheck:
	tests/xcheck/run.sh $(BUILD)/xcheck

# the register crossing alone, with a modelled wire delay (tests/cdc)
cdc-check:
	tests/cdc/run.sh $(BUILD)/cdc

# sign-off: both levels from the checkout to GDS, ECO stages included, then
# the signoff command at each level and the project's own checks
# Outside CI. The slice's sign-off runs beside the top's back end, and the
# top's sign-off, the own checks and the views run side by side once the top
# is routed; the top's sign-off waits for the slice's, whose report its check
# `levels` reads. Every part runs even where another fails (make -k), and
# make signoff fails if any part failed or a signoff run ended FAIL.
SIGNOFF_PARALLEL ?= 4
SLICE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FAILED = $(BUILD)/signoff/make_signoff.failed
signoff: FORCE
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) signoff-slice signoff-top signoff-checks views \
		SIGNOFF_KEEP_GOING=1 TOP_SIGNOFF_AFTER=signoff-slice; status=$$?; \
	if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi; exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change of figures
SIGNOFF_FLAGS ?=
# Within make signoff a FAIL of the slice is written down and the top's
# sign-off still runs; alone, each target fails on it.
SIGNOFF_KEEP_GOING ?= 0
TOP_SIGNOFF_AFTER ?=
define signoff_level
signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) || { status=$$?; \
	[ "$(SIGNOFF_KEEP_GOING)" = 1 ] || exit $$status; echo "signoff run on $(1) exited $$status" >> $(SIGNOFF_FAILED); }
endef

signoff-slice: slice-views-routed
	$(call signoff_level,qre_slice,$(SLICE_SIGNOFF_JOBS))

signoff-top: top-final $(TOP_SIGNOFF_AFTER)
	$(call signoff_level,qre_top,$(TOP_SIGNOFF_JOBS))

# each own check under its key in signoff/pending
OWN_CHECKS = qre_slice.scan_shift=scan-shift-slice qre_top.scan_shift=scan-shift-top \
	qre_slice.physical=check-phys-slice qre_top.physical=check-phys-top \
	qre_top.flat_timing=check-flat-timing \
	qre_slice.rc_correlation=check-rc-correlation-slice qre_top.rc_correlation=check-rc-correlation-top \
	qre_slice.stage_margins=check-stage-margins-slice qre_top.stage_margins=check-stage-margins-top \
	qre_top.reset_xcheck=xcheck qre_top.clock_tree=check-clock-tree

signoff-checks: top-final
	flow/signoff_checks.sh $(BUILD)/checks/summary.txt $(OWN_CHECKS)

# Turnstone-QRE block build
SHELL := /bin/bash
NUM_CORES ?= 8
BUILD := build
SIGNOFF_JOBS ?= 8

.PHONY: xcheck all test test-function test-flow test-early model sim synth place signoff views clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk
-include flow/backend.mk

# ci: function checks at both levels, the slice through global placement, early checks
test: test-function xcheck test-flow test-early

test-function:
	signoff run signoff/qre_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_slice_function
	signoff run signoff/qre_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_function

# the slice through global placement, its constraints and floorplan targets
test-flow: flow-ci

# constraints and taps before routing: the placed slice, the synthesized top
SLICE_EARLY_DB := $(BUILD)/flow/qre_slice/results/asap7/qre_slice/main/3_3_place_gp.odb
TOP_EARLY_NETLIST := $(BUILD)/flow/qre_top/results/asap7/qre_top/main/1_2_yosys.v

test-early: test-flow
	signoff run signoff/qre_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_EARLY_DB) --out $(BUILD)/signoff/ci_slice_early
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/qre_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_NETLIST) --out $(BUILD)/signoff/ci_top_early

clean:
	rm -rf $(BUILD)/*

# four-state check of the reset values of every control output
xcheck:
	tests/xcheck/run.sh $(BUILD)/xcheck

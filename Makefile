# Turnstone-QRE block build
SHELL := /bin/bash
NUM_CORES ?= 8
BUILD := build
SIGNOFF_JOBS ?= 4

.PHONY: xcheck all test test-function test-flow test-early model sim synth place signoff views clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk

# ci: function checks at both levels, the slice through global placement, early checks
test: test-function test-flow test-early

test-function:
	signoff run signoff/qre_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_slice_function
	signoff run signoff/qre_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_function

clean:
	rm -rf $(BUILD)/*

# four-state check of the reset values of every control output
xcheck:
	tests/xcheck/run.sh $(BUILD)/xcheck

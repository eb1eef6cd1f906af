# Turnstone-QRE block build
SHELL := /bin/bash
NUM_CORES ?= 8
BUILD := build

.PHONY: all test model sim synth place signoff views clean

all: test

include tb/tb.mk
include model/model.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*

# scan shift through every chain of a final netlist
SCAN_DIR ?= $(BUILD)/scan
SCAN_KIT ?= $(abspath $(BUILD))/platform/asap7/verilog/stdcell
SCAN_MODELS ?= tb/models

SCAN_SLICE_RESULTS ?= $(BUILD)/flow/qre_slice/results/asap7/qre_slice/signoff
SCAN_SLICE_NETLIST ?= $(SCAN_SLICE_RESULTS)/6_final.v
SCAN_SLICE_CHAINS ?= $(SCAN_SLICE_RESULTS)/scan_chains.txt
SCAN_SLICE_OUT ?= $(SCAN_DIR)/slice
SCAN_SLICE_LOADS ?= 4
SCAN_SLICE_TIMEOUT ?= 1800

SCAN_TOP_RESULTS ?= $(BUILD)/flow/qre_top/results/asap7/qre_top/signoff
SCAN_TOP_NETLIST ?= $(SCAN_TOP_RESULTS)/6_final.v
SCAN_TOP_CHAINS ?= $(SCAN_TOP_RESULTS)/scan_chains.txt
SCAN_TOP_SLICE_NETLIST ?= $(BUILD)/views/qre_slice.v
SCAN_TOP_SLICE_CHAINS ?= $(SCAN_SLICE_CHAINS)
SCAN_TOP_OUT ?= $(SCAN_DIR)/top
# one load, because each adds a longest chain of shifting to a top run of close to an hour
SCAN_TOP_LOADS ?= 1
SCAN_TOP_TIMEOUT ?= 7200
SCAN_TOP_BLOCKS ?= $(shell sed -n 's/^export QRE_SCAN_BLOCKS *= *//p' flow/qre_top/layout.mk)

.PHONY: scan-shift-slice scan-shift-top

scan-shift-slice:
	python3 tests/scan/scan_shift.py --level slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	  --kit $(SCAN_KIT) --models $(SCAN_MODELS) --loads $(SCAN_SLICE_LOADS) --timeout $(SCAN_SLICE_TIMEOUT) --out $(SCAN_SLICE_OUT)

scan-shift-top:
	python3 tests/scan/scan_shift.py --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --slice-netlist $(SCAN_TOP_SLICE_NETLIST) --slice-chains $(SCAN_TOP_SLICE_CHAINS) --blocks "$(SCAN_TOP_BLOCKS)" \
	  --kit $(SCAN_KIT) --models $(SCAN_MODELS) --loads $(SCAN_TOP_LOADS) --timeout $(SCAN_TOP_TIMEOUT) --out $(SCAN_TOP_OUT)

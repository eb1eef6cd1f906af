export DESIGN_NAME = qre_slice
export PLATFORM = asap7

export VERILOG_FILES = $(QRE_RTL_FILES)
export SDC_FILE = $(QRE_ROOT)/constraints/qre_slice.func.sdc
export QRE_SDC_FILE = $(SDC_FILE)
export QRE_BLOCK_DIR = $(QRE_ROOT)/flow/qre_slice

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $$((1176 - $(QRE_MARGIN_SYNTH))))


include $(QRE_ROOT)/flow/qre_slice/layout.mk

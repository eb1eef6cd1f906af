export DESIGN_NAME = qre_top
export PLATFORM = asap7

export VERILOG_FILES = $(QRE_RTL_FILES)
export SDC_FILE = $(QRE_ROOT)/constraints/qre_top.func.sdc
export QRE_SDC_FILE = $(SDC_FILE)
export QRE_VIEWS = $(QRE_ROOT)/build/views

# the slice enters as a macro from the views of its placed database
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(QRE_VIEWS)/qre_slice.lef
export QRE_TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS = $(QRE_TOP_SRAM_LIBS) $(QRE_VIEWS)/qre_slice_slow.lib
export ADDITIONAL_SLOW_LIBS = $(QRE_TOP_SRAM_LIBS) $(QRE_VIEWS)/qre_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(QRE_TOP_SRAM_LIBS) $(QRE_VIEWS)/qre_slice_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays are read as flops, not memories. As a memory, u_staging's
# line_state (32 x 2 bits) was widened to 2 x 32 bits, and its flops took
# names that the RTL check pairs with other registers. The top's RAMs are
# macros, so no RAM inference is lost.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo $$((1176 - $(QRE_MARGIN_SYNTH))))


include $(QRE_ROOT)/flow/qre_top/layout.mk

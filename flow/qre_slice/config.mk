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

# floorplan
export DIE_AREA = 0 0 150.12 94.5
export CORE_AREA = 1.08 1.08 149.04 93.42
export POST_FLOORPLAN_TCL = $(QRE_ROOT)/flow/qre_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(QRE_ROOT)/flow/qre_slice/macros.tcl
export PDN_TCL = $(QRE_ROOT)/flow/qre_slice/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(QRE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(QRE_ROOT)/flow/place_repair.tcl
export QRE_SCAN_CHAINS = core_clk:0:8

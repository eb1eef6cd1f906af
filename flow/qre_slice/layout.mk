# floorplan
# The outline was sized from the netlist (flow/size_outline.tcl) and is
# frozen here at RTL freeze: core 155.52 x 97.20 um, 1.6:1.
export DIE_AREA = 0 0 157.680 99.360
export CORE_AREA = 1.080 1.080 156.600 98.280
export PRE_FLOORPLAN_TCL = $(QRE_ROOT)/flow/size_outline.tcl
export QRE_FINAL_UTILIZATION = 54
export QRE_ASPECT = 1.6
export QRE_GROWTH = 1.15
export POST_FLOORPLAN_TCL = $(QRE_ROOT)/flow/qre_slice/floorplan.tcl
export PDN_TCL = $(QRE_ROOT)/flow/qre_slice/pdn.tcl
# rows cut across the way row's gaps and 16 um pair channels, and 1 um
# north of it
export MACRO_ROWS_HALO_X = 8.1
export MACRO_ROWS_HALO_Y = 1.0

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY ?= 0.62
# The global placer lets a few read registers into the way row's keep-out,
# up to 40 um from the nearest free row, past the legalizer's stock reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export POST_GLOBAL_PLACE_TCL = $(QRE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(QRE_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(QRE_ROOT)/flow/place_finish.tcl
export QRE_SCAN_CHAINS = core_clk:0:8

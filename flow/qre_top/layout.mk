# floorplan
export PRE_FLOORPLAN_TCL = $(QRE_ROOT)/flow/qre_top/outline.tcl
export POST_FLOORPLAN_TCL = $(QRE_ROOT)/flow/qre_top/floorplan.tcl
export PDN_TCL = $(QRE_ROOT)/flow/qre_top/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export QRE_CHANNEL = 9.984
export QRE_ASPECT = 0.6667

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(QRE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(QRE_ROOT)/flow/qre_top/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(QRE_ROOT)/flow/place_finish.tcl
# nets held constant by case analysis in both modes, which repair leaves
# over the slew limit (flow/static_nets.tcl)
export QRE_STATIC_NETS = scan_en test_mode
export QRE_STATIC_GROUP = 16
export QRE_STATIC_SPAN = 50
export QRE_SCAN_CHAINS = core_clk:0:8 reg_clk:8:1
export QRE_SCAN_BLOCKS = u_slice0 u_slice1 u_slice2 u_slice3

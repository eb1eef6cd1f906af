source $::env(QRE_ROOT)/flow/lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set core_bottom [dbu_to_um [$core yMin]]
set die_height [dbu_to_um [[$block getDieArea] yMax]]

# filter ways
# The ways stand in a row on the south edge, way 0 to the west, mirrored in
# pairs (way 0 MY with way 1 R0, way 2 MY with way 3 R0), so that each pair
# faces its 278 signal pins into one shared channel. The channel width comes
# from the global route's congestion at the pair's pins. The row sits on a
# 2.16 um grid, which is common to the rows and to the M4 tracks under the
# pins. The west gap carries the west edge's lower pins north past way 0.
# The tap step cuts the rows in the gaps and channels (MACRO_ROWS_HALO_X), so
# they hold only routing, and the read registers, hold buffers and the ways'
# clock buffers stand north of the row.
set west_gap 6.05
set pair_channel 16.0
set back_gap 1.08
set row_y [snap_up [expr {$core_bottom + 1.0}] 2.16]
set x [expr {$core_left + $west_gap}]
set ways [macros_of fakeram_256x64]
foreach way $ways orientation {MY R0 MY R0} gap_after [list $pair_channel $back_gap $pair_channel 0] {
    set x [snap_up $x 0.216]
    place_macro -macro_name [$way getName] -location [list $x $row_y] -orientation $orientation -exact
    $way setPlacementStatus FIRM
    set x [expr {[dbu_to_um [[$way getBBox] xMax]] + $gap_after}]
}

# west edge: requests, replays and device messages in, clock at mid edge
set middle [expr {$die_height / 2.0}]
place_one_pin west M4 $middle core_clk
place_edge_pins west M4 [expr {$middle + 1.0}] [expr {$die_height - 2.0}] \
    [ports_matching {req_* rpl_*}]
place_edge_pins west M4 2.0 [expr {$middle - 1.0}] \
    [ports_matching {core_rst_n cstate* scan_en test_mode scan_in* dmsg_* wb_done_* inject_*}]

# east edge: device requests, host messages, parks and status out
place_edge_pins east M4 2.0 [expr {$die_height - 2.0}] \
    [ports_matching {dreq_* hmsg_* park_* init_busy walk_busy dev_open stage_open parked_open hold ecc_* scan_out*}]

source $::env(QRE_ROOT)/flow/scan_insert.tcl

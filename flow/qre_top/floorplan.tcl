source $::env(QRE_ROOT)/flow/lib.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [dbu_to_um [$core xMin]]
set die [$block getDieArea]
set die_width [dbu_to_um [$die xMax]]
set die_height [dbu_to_um [$die yMax]]
set channel $::env(QRE_CHANNEL)

# slice column
# u_slice0 at the south, a channel below, between and above the slices.
# The column is centred on the 0.432 um grid common to the sites and the
# M5 tracks.
set slices [macros_of qre_slice]
set slice_width [dbu_to_um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [dbu_to_um [[[lindex $slices 0] getMaster] getHeight]]
set column_left [expr {round(($die_width - $slice_width) / 2 / 0.432) * 0.432}]
set y $channel
foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list $column_left $y] -orientation R0 -exact
    $slice setPlacementStatus FIRM
    set y [expr {$y + $slice_height + $channel}]
}

# west strip SRAMs
# Both face their pins (left edge, M4) west, to the logic between them and
# the host ports, and sit on either side of the middle channel, through
# which the parks, replays and device data reach them.
set middle [expr {$die_height / 2.0}]
set sram_left [snap_up [expr {$core_left + 16.0}] 0.216]
set park [lindex [macros_of fakeram_256x128] 0]
set park_height [dbu_to_um [[$park getMaster] getHeight]]
place_macro -macro_name [$park getName] -location [list $sram_left [expr {round(($middle - 5.0 - $park_height) / 0.048) * 0.048}]] \
    -orientation R0 -exact
$park setPlacementStatus FIRM
set staging [lindex [macros_of fakeram7_64x256] 0]
place_macro -macro_name [$staging getName] -location [list $sram_left [expr {round(($middle + 5.0) / 0.048) * 0.048}]] \
    -orientation R0 -exact
$staging setPlacementStatus FIRM

# west edge: host fabric, clock and reset at mid edge
place_one_pin west M4 $middle core_clk
place_one_pin west M4 [expr {$middle - 1.0}] core_rst_n
place_edge_pins west M4 [expr {$middle + 2.0}] [expr {$die_height - 4.0}] \
    [ports_matching {host_h2d_req_* host_h2d_data_*}]
place_edge_pins west M4 4.0 [expr {$middle - 2.0}] \
    [ports_matching {host_d2h_rsp_* host_d2h_data_*}]

# east edge: device link
place_edge_pins east M4 [expr {$middle + 2.0}] [expr {$die_height - 4.0}] \
    [ports_matching {dev_h2d_req_* dev_h2d_data_*}]
place_edge_pins east M4 4.0 [expr {$middle - 2.0}] \
    [ports_matching {dev_d2h_rsp_* dev_d2h_data_* dev_fatal}]

# north edge, west half: register port on its own clock
place_edge_pins north M5 4.0 [expr {$die_width / 2.0 - 4.0}] \
    [ports_matching {reg_clk reg_rst_n csr_*}]

# south edge: scan, one chain input and output side by side
set scan_ports {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south M5 4.0 [expr {$die_width - 4.0}] [concat scan_en test_mode $scan_ports]

source $::env(QRE_ROOT)/flow/scan_insert.tcl

source $::env(QRE_ROOT)/flow/place_repair.tcl

# test mode input across the die
# test_mode is constant under case analysis in both modes, so buffer_ports
# leaves it alone, and its port drove 8 loads over 450 um unbuffered in b02.
# The port gets a buffer of its own, joined through the timing engine's
# commands, which name the new net themselves: joined under a fixed name, the
# loads of the b03 top were left undriven. Repeaters on that net are still
# open: repair_design with the case analysis lifted and a wire length limit
# added five in a session of its own, and none in the flow's session.
set block [ord::get_db_block]
set loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
set buffered_name [get_full_name [make_net test_mode_buffered]]
make_instance test_mode_buffer BUFx4_ASAP7_75t_R
foreach pin $loads {
    disconnect_pin test_mode $pin
    connect_pin $buffered_name $pin
}
connect_pin test_mode test_mode_buffer/A
connect_pin $buffered_name test_mode_buffer/Y
set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set buffer [$block findInst test_mode_buffer]
$buffer setLocation [$box xMin] [expr {[$box yMin] + 2000}]
$buffer setPlacementStatus PLACED
set buffered [$block findNet $buffered_name]
if {[llength [$buffered getITerms]] != [llength $loads] + 1} {
    error "test mode buffer: [llength [$buffered getITerms]] pins on $buffered_name, [llength $loads] loads and the buffer wanted"
}
estimate_parasitics -placement
report_net $buffered_name

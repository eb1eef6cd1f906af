source $::env(QRE_ROOT)/flow/place_repair.tcl

# test mode input across the die
# test_mode is constant under case analysis in both modes, so buffer_ports
# and repair_design leave its net alone, yet sign-off times its slew: in b02
# it reached 1.155 ns at SS on the reset synchronizers' bypass. The port gets
# a buffer of its own, and its net gets repeaters with the case analysis
# lifted for the moment.
set block [ord::get_db_block]
set loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
make_net test_mode_buffered
make_instance test_mode_buffer BUFx4_ASAP7_75t_R
foreach pin $loads {
    disconnect_pin test_mode $pin
    connect_pin test_mode_buffered $pin
}
connect_pin test_mode test_mode_buffer/A
connect_pin test_mode_buffered test_mode_buffer/Y
set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set buffer [$block findInst test_mode_buffer]
$buffer setLocation [$box xMin] [expr {[$box yMin] + 2000}]
$buffer setPlacementStatus PLACED
set buffered [$block findNet test_mode_buffered]

# Its slew comes from the wire, so only a wire length limit makes the
# resizer add repeaters, and every other net is held meanwhile.
set held {}
foreach net [$block getNets] {
    if {$net eq $buffered || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend held $net
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length 100
set_case_analysis 0 [get_ports test_mode]
foreach net $held { $net setDoNotTouch 0 }
estimate_parasitics -placement
report_check_types -max_slew -violators

# Global route of the sign-off database, for the RC correlation check.
# The sign-off database (after the ECO, the swap stage and the fill) is read,
# the detailed wires of its signal and clock nets are taken off, and the nets
# are routed again by the global router with the layer settings that the
# floorplan stored in the database. The result is written to a database of
# its own, so that the check compares the RC table's global-route estimate
# with the sign-off extraction on one netlist and one placement, and not the
# global route of the design before the ECO, whose cells and nets the ECO
# changed (RC correlation, doc/checks.rst).
# Inputs: QRE_TIMING_DB (the sign-off database), QRE_GRT_FINAL_OUT (database
# to write). Prints "timing_grt_final: done" as its closing line.

read_db $::env(QRE_TIMING_DB)
set block [ord::get_db_block]

set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "timing_grt_final: took the detailed wires off $stripped nets"
if {$stripped == 0} {
    puts "FAIL timing_grt_final: no routed net in $::env(QRE_TIMING_DB)"
    exit 1
}

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose
write_db $::env(QRE_GRT_FINAL_OUT)
puts "timing_grt_final: done"

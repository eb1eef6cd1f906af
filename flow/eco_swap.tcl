# ECO by threshold-voltage swaps on the routed database
# Reads RESULTS/5_route_eco.odb, the ECO's result (flow/eco.tcl), and finds
# swaps that mend the few hold misses that the route leaves, without routing:
# a cell is only replaced by its twin of another threshold voltage, whose
# outline and pin shapes the script checks to be identical, so every wire
# stays valid. On the b06 slice the ECO's route left hold at -0.3 ps on one
# endpoint after a repair that had met 10 ps.
#
# For each endpoint whose hold slack is under QRE_ECO_SWAP_HOLD_MARGIN, the
# cell that drives the endpoint's net (the launching register for a
# register-to-register hop) is swapped for a slower twin (SL to L to R) while the
# setup slack of its output stays at least QRE_ECO_SWAP_SETUP_MARGIN. Setup
# misses are reported only. A miss that no swap mends is reported and left;
# the stage fails only on an error.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_route_eco.odb swap
set block [ord::get_db_block]

proc slack_report {label} {
    puts "eco swap $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, setup tns [format %.1f [total_negative_slack -max]] ps, hold tns [format %.1f [total_negative_slack -min]] ps"
}
slack_report before

set hold_margin $::env(QRE_ECO_SWAP_HOLD_MARGIN)
set swapped {}
set setup_margin $::env(QRE_ECO_SWAP_SETUP_MARGIN)

# the shapes of a master: its size and every pin's boxes
proc footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [list [$mterm getName] [lsort $boxes]]
    }
    return $shape
}

# the threshold-voltage twins of a master, slowest first
set vt_order {R L SL}
proc twins {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} { return {} }
    set twins {}
    foreach other $::vt_order {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$other]
        if {$twin ne "NULL" && [footprint $twin] eq [footprint $master]} {
            lappend twins $other $twin
        }
    }
    return $twins
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins -quiet [$iterm getName]] }
    }
    return ""
}

# swap inst towards slower (direction 1) or faster (direction -1) twins
# while check holds; returns 1 if a swap was kept
proc try_swaps {inst direction check} {
    set master [$inst getMaster]
    set options [twins $master]
    if {[llength $options] == 0} { return 0 }
    # vt_order runs from the slowest twin to the fastest
    set order $::vt_order
    if {$direction > 0} { set order [lreverse $order] }
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> current
    set start [expr {[lsearch $order $current] + 1}]
    foreach vt [lrange $order $start end] {
        if {![dict exists $options $vt]} continue
        set twin [dict get $options $vt]
        set before [$inst getMaster]
        replace_cell [get_cells -quiet [$inst getName]] [$twin getName]
        if {[{*}$check]} {
            puts "eco swap: [$inst getName] [$before getName] -> [$twin getName]"
            lappend ::swapped [$inst getName] [$twin getName]
            return 1
        }
        replace_cell [get_cells -quiet [$inst getName]] [$before getName]
    }
    return 0
}

# hold
proc hold_ok {endpoint driver} {
    expr {[get_property $endpoint slack_min] >= $::hold_margin
          && [get_property [output_pin $driver] slack_max] >= $::setup_margin}
}
set swaps 0
set left {}
# The endpoints are the registers' data pins, read pin by pin: reading the
# failing path ends of find_timing_paths stopped OpenSTA at the top twice
# (an assertion in Properties::getProperty on a path end's "endpoint", then
# one on a graph edge table, pass b07). An endpoint whose driver the script
# cannot read is reported and left.
proc mend_hold {endpoint} {
    set name [get_full_name $endpoint]
    if {[get_property $endpoint slack_min] >= $::hold_margin} return
    set driver "NULL"
    set net [get_nets -quiet -of_objects $endpoint]
    if {$net ne ""} {
        set driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver_pin] == 1} {
            set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
        }
    }
    if {$driver eq "NULL"} {
        lappend ::left $name
        return
    }
    if {[try_swaps $driver 1 [list hold_ok $endpoint $driver]]} {
        incr ::swaps
    } else {
        lappend ::left "$name ([format %.1f [get_property $endpoint slack_min]] ps)"
    }
}
foreach endpoint [all_registers -data_pins] {
    if {[catch {mend_hold $endpoint} message]} {
        lappend left "([get_full_name $endpoint] not read: $message)"
        puts "eco swap: [get_full_name $endpoint] not read: $message"
    }
}
puts "eco swap: $swaps hold swaps, [llength $left] hold endpoints under the margin left: [lrange $left 0 9]"

# setup misses are reported, not swapped: the ECO's repair leaves setup
# with its margin, and the route moves it by a few picoseconds
set setup_left {}
foreach endpoint [all_registers -data_pins] {
    if {[catch {expr {[get_property $endpoint slack_max] < 0}} miss] || $miss} {
        lappend setup_left [get_full_name $endpoint]
    }
}
puts "eco swap: [llength $setup_left] setup misses left: [lrange $setup_left 0 9]"

slack_report after

# The extraction rewrites every net's stored wire in its own order, and a
# database written from this session lost wires and min-area shapes (pass
# b06: sign-off routing, DRC and LVS failed on it). So only the list of
# swaps is written here, and flow/eco_swap_apply.tcl applies it to the ECO's
# database in a session of its own.
set list [open [file join $::env(RESULTS_DIR) 5_eco_swaps.txt] w]
foreach {name master} $swapped {
    puts $list "$name $master"
}
close $list
puts "eco swap: [expr {[llength $swapped] / 2}] swaps written"

# Clock-pin slew at the typical corner on the routed top, after the ECO's
# rounds (stage eco_clock, flow/backend.mk)
#
# Sign-off holds every clock pin to 60 ps of slew at the typical corner
# (the specification's limit). The ECO's rounds (flow/eco.tcl) judge clock
# leaves at the slow corner before their own route, and that route moves
# the slew of clock nets that it does not change: new wires beside a clock
# wire add coupling, and a repair's new cells move clock pins' loads. This
# stage reads the database that the last round routed, on its own
# extraction (flow/eco_extract.tcl, in a session of its own, which writes
# RESULTS/5_eco_before.spef), with the typical corner's Liberty alone
# (CORNERS=typical from the stage), as sign-off reads clock slew, and
# changes only the clock network.
#
# Every clock pin of a register, clock gate, macro or block on a net of the
# clock network whose slew at typical is over QRE_ECO_CLOCK_TT_SLEW_PS is
# traced to its net's driver, and for each such driver:
# - a buffer that is not the kit's largest (BUFx24) gets the largest, and a
#   clock gate under ICGx5 the ICGx5 of its threshold voltage, in place;
# - a buffer or clock gate that is already the strongest is split: a copy
#   of it, fed from the same input nets (A; or CLK, ENA and SE), takes the
#   half of the net's register, macro and block loads that lies farther
#   from it along the longer side of their spread, and stands at that
#   half's centre; clock buffers and dummy loads on the net stay with the
#   driver, which does not move;
# - any other driver (an inverter, a port) is reported and left.
# Only the new and resized cells move in the legalization; the nets whose
# pins changed, the nets of every new, resized or moved cell, and the data
# nets of the cells and macro pins within QRE_ECO_RIPUP_UM of them lose
# their wires and are routed again by the incremental global router and the
# detailed router among the standing wires, as in the ECO's later rounds.
# A round that finds no pin over the limit changes nothing and writes no
# database. The swap stage after this one mends the hold misses that the
# moved clock arrivals leave.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_route.odb before [file join $::env(RESULTS_DIR) 5_eco_before.spef]
set block [ord::get_db_block]
set round [expr {[info exists ::env(QRE_ECO_CLOCK_ROUND)] ? $::env(QRE_ECO_CLOCK_ROUND) : 1}]
set limit $::env(QRE_ECO_CLOCK_TT_SLEW_PS)
if {$::env(CORNERS) ne "typical"} {
    error "eco clock: the session must time the typical corner alone (CORNERS=typical), not $::env(CORNERS)"
}

# the nets of the clock network: every net of signal type CLOCK, and from
# every register's clock pin up through buffers, inverters and clock gates
# to the clock port (as in flow/eco.tcl)
proc clock_network_nets {block} {
    set nets {}
    set stack {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend stack $net }
    }
    foreach pin [all_registers -clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} { lappend stack $net }
    }
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set name [$net getName]
        if {[dict exists $nets $name]} continue
        dict set nets $name $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [[$input getMTerm] getName] in {A CLK}} {
                    lappend stack [$input getNet]
                }
            }
        }
    }
    return $nets
}

proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_pins -quiet [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]]
}

# a dummy load: a cell on a clock net whose output drives nothing
proc dummy_load {inst} {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# every register, clock-gate, macro and block pin on the clock network at
# typical; the inputs of clock buffers are the upper tree's, which the
# clock-tree stage builds and sign-off does not hold to the limit
set clock_nets [clock_network_nets $block]
set pins 0
set over {}
set worst 0.0
set worst_name ""
set unread 0
set all_slews {}
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_master [[$iterm getInst] getMaster]
        if {![$load_master isSequential] && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]} continue
        set pin [iterm_pin $iterm]
        if {[llength $pin] != 1} {
            incr unread
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            incr unread
            continue
        }
        incr pins
        lappend all_slews [list $slew [get_full_name $pin]]
        if {$slew > $worst} {
            set worst $slew
            set worst_name [get_full_name $pin]
        }
        if {$slew > $limit} {
            dict lappend over $name [list $slew $iterm]
        }
    }
}
if {$unread > 0} {
    error "eco clock: $unread load pins of the clock network have no slew in the timer"
}
set over_pins 0
dict for {name list} $over { incr over_pins [llength $list] }
puts [format "eco clock: round %d, %d clock pins at typical, the worst %.1f ps at %s, %d pins on %d nets over %.1f ps" \
    $round $pins $worst $worst_name $over_pins [dict size $over] $limit]
foreach entry [lrange [lsort -real -decreasing -index 0 $all_slews] 0 9] {
    puts [format "eco clock:   %.1f ps at %s" {*}$entry]
}
if {$over_pins == 0} {
    puts "eco clock: nothing to change, the routed database stands"
    return
}

set largest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# cell state and the pins of every signal net before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
    foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# a number that no instance or net of the block carries after prefix
proc fresh_index {block instance_prefix net_prefix index} {
    while {[$block findInst $instance_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
        incr index
    }
    return $index
}

set split_index 0
set swaps 0
set splits 0
set left 0
dict for {name list} $over {
    set net [$block findNet $name]
    set worst_net 0.0
    foreach entry $list { set worst_net [expr {max($worst_net, [lindex $entry 0])}] }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set reason [format "%.1f ps on %d pins of %s" $worst_net [llength $list] $name]
    if {$driver eq "NULL"} {
        puts "eco clock: $reason has no cell driver, left"
        incr left
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set stronger "NULL"
    set inputs {}
    if {[regexp {^ICGx([0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
        if {$size < 5} { set stronger [[ord::get_db] findMaster ICGx5_$suffix] }
        set inputs {CLK ENA SE}
    } elseif {[string match BUF* [$master getName]]} {
        if {[$master getName] ne [$largest getName]} { set stronger $largest }
        set inputs {A}
    } else {
        puts "eco clock: $reason, driver [$inst getName] ([$master getName]) is no buffer or clock gate, left"
        incr left
        continue
    }
    if {$stronger ne "NULL"} {
        $inst swapMaster $stronger
        puts "eco clock: $reason, [$inst getName] [$master getName] -> [$stronger getName]"
        incr swaps
        continue
    }

    # the strongest already: the farther half of the register, macro and
    # block loads goes to a copy
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set load_master [[$iterm getInst] getMaster]
        if {[$load_master isSequential] || [$load_master isBlock]} {
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    if {[llength $loads] < 2} {
        puts "eco clock: $reason, [$inst getName] ([$master getName]) has [llength $loads] register loads to split, left"
        incr left
        continue
    }
    set xs {}
    set ys {}
    foreach load $loads { lappend xs [lindex $load 0]; lappend ys [lindex $load 1] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    set position [lindex [$inst getLocation] $axis]
    set low_centre 0
    foreach load $low { incr low_centre [lindex $load $axis] }
    set low_centre [expr {$low_centre / [llength $low]}]
    set high_centre 0
    foreach load $high { incr high_centre [lindex $load $axis] }
    set high_centre [expr {$high_centre / [llength $high]}]
    set moved [expr {abs($high_centre - $position) >= abs($low_centre - $position) ? $high : $low}]

    set split_index [fresh_index $block eco_clock_tt_split_ eco_clock_tt_split_net_ $split_index]
    set copy [odb::dbInst_create $block $master eco_clock_tt_split_$split_index]
    set copy_net [odb::dbNet_create $block eco_clock_tt_split_net_$split_index]
    $copy_net setSigType CLOCK
    foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net ne "NULL"} { [$copy findITerm $input] connect $input_net }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts "eco clock: $reason, [$inst getName] ([$master getName]) split: [llength $moved] of [llength $loads] register loads to eco_clock_tt_split_$split_index"
    incr split_index
    incr splits
}
puts "eco clock: $swaps drivers made stronger, $splits split, $left left"
if {$swaps + $splits == 0} {
    puts "eco clock: nothing that this stage can change, the routed database stands"
    return
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets whose pins changed and the nets of every new, resized or moved
# cell lose their wires, and the data nets of the cells and macro pins
# within QRE_ECO_RIPUP_UM of a changed cell too, so that the router can
# reach the new pins; the clock network's other nets keep theirs.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set changed_nets [dict size $touched]
set kept_clock_nets [clock_network_nets $block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(QRE_ECO_RIPUP_UM) * $dbu)}]
set bucket_size [expr {max($reach, 1)}]
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            dict lappend buckets [list [expr {([$box xMin] + [$box xMax]) / 2 / $bucket_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bucket_size}]] $net
        }
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bucket_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bucket_size}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict lappend buckets $key $net
    }
}
foreach inst $changed_cells {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bucket_size}]} {$x <= ([$box xMax] + $reach) / $bucket_size} {incr x} {
        for {set y [expr {([$box yMin] - $reach) / $bucket_size}]} {$y <= ([$box yMax] + $reach) / $bucket_size} {incr y} {
            if {![dict exists $buckets [list $x $y]]} continue
            foreach net [dict get $buckets [list $x $y]] {
                if {[dict exists $kept_clock_nets [$net getName]]} continue
                dict set touched [$net getName] $net
            }
        }
    }
}
set removed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco clock: $changed_nets nets changed, [expr {[dict size $touched] - $changed_nets}] more around the [llength $changed_cells] changed cells, $removed wires removed, the other wires stand"

# pin access afresh for every instance (see flow/eco.tcl)
foreach inst [$block getInsts] { $inst setPinAccessIdx -1 }
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
global_connect
pin_access
global_route -end_incremental -allow_congestion

set markers [file join $::env(REPORTS_DIR) 5_eco_clock_drc_$round.rpt]
set arguments [list -output_drc $markers -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments
if {![design_is_routed]} {
    error "eco clock: design has unrouted nets"
}
set report [open $markers]
set marker_count [regexp -all {violation type} [read $report]]
close $report
puts "eco clock: $marker_count markers left by the detailed route"
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco clock: round $round written to 5_route.odb"

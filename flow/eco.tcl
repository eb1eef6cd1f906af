# hold ECO on the routed block
# Reads RESULTS/5_route.odb (kept as 5_route_pre_eco.odb), repairs hold
# against extracted parasitics, routes the touched nets around the standing
# wires and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 5_eco.spef]
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc slack_report {label} {
    puts "eco $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -max]] ps"
}

proc wire_image {wire} {
    if {$wire eq "NULL"} { return {} }
    set image {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend image [$wire getOpcode $i] [$wire getData $i]
    }
    return $image
}

proc hold_wire {net wire} {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# Extraction rewrites every wire in its own order, and the detailed router
# reads wires so rewritten with markers on nearly every net. The wires are
# kept aside as routed, and those are what the router sees and what is
# written back.
set routed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set routed [$net getName] $copy
}

extract
slack_report before
set_dont_use $::env(DONT_USE_CELLS)

# cell state before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The guides of the flow's global route seed the incremental one.
read_guides [file join $::env(RESULTS_DIR) route.guide]
global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup repair stops here on the slice, with or without buffering (RSZ-0074,
# a global route of a net that reaches one pin of two after the hold
# buffers), so the ECO mends hold alone and setup stays with the stages
# before it.

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco: $changed cells added or resized"

if {$changed > 0} {
    # only new and resized cells move
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # wires of every net whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[dict exists $routed $name]} {
            odb::dbWire_destroy [dict get $routed $name]
            dict unset routed $name
        }
    }

    # congestion allowed as in the flow's own global routes, which leave a
    # few gcells of the way row's pin channels one track over
    global_route -end_incremental -allow_congestion

    # The global router saves guides for every net, and the detailed router
    # takes any net with guides as its own to rip up, so only the touched
    # nets keep theirs.
    set guides 0
    set unguided {}
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]]} {
            set count [llength [$net getGuides]]
            if {$count == 0} { lappend unguided [$net getName] }
            incr guides $count
        } else {
            $net clearGuides
        }
    }
    puts "eco: $guides guides on [dict size $touched] nets"
    if {[llength $unguided] > 0} {
        error "eco: no global route for [llength $unguided] touched nets: [lrange $unguided 0 9]"
    }

    # standing wires as routed
    set standing {}
    dict for {name wire} $routed {
        dict set standing $name [wire_image $wire]
    }

    # Each standing net gets special wiring copied from its routed wire,
    # which the router keeps as fixed shapes, and has no wire of its own
    # until the route is done. Left as routed nets, the standing nets are
    # loaded into every tile of the router's first pass, which took more
    # than 12 GB on the slice.
    dict for {name wire} $routed {
        hold_wire [$block findNet $name] $wire
    }
    puts "eco: [dict size $routed] standing wires held as special wiring"

    # The new cells have no access points while the others keep those of the
    # routed database. With that mixed catalog the router crashed writing
    # access points back (dbITerm::setAccessPoint), so the catalog is cleared
    # and pin access is found afresh for every instance.
    set masters {}
    set slots 0
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
            }
        }
    }
    foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(QRE_ECO_ROUTE_ITERATIONS)

    # standing wires back
    dict for {name wire} $routed {
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    if {![design_is_routed]} {
        error "eco: design has unrouted nets"
    }

    set moved {}
    dict for {name image} $standing {
        if {[wire_image [[$block findNet $name] getWire]] ne $image} { lappend moved $name }
    }
    puts "eco: [llength $moved] of [dict size $standing] standing wires changed"
    if {[llength $moved] > 0} {
        error "eco: the detailed route changed standing wires: [lrange $moved 0 9]"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
} else {
    dict for {name wire} $routed {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
    }
}

# written before the second extraction rewrites the wires
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
if {$changed > 0} {
    extract
    slack_report after
}

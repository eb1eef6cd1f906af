# hold and setup ECO on the routed block
# Reads RESULTS/5_route.odb (kept as 5_route_pre_eco.odb), repairs against
# extracted parasitics, reroutes the touched nets and writes 5_route.odb.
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
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    global_route -end_incremental
    global_connect

    # Rerouting the touched nets alone on the routed database began from
    # over 700,000 markers, with or without the other nets' guides, so
    # every signal wire is taken off and the whole design is routed again
    # from the global route's guides.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(QRE_ECO_ROUTE_ITERATIONS)
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract
    slack_report after
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

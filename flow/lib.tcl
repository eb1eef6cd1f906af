proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ports whose names match any pattern, buses in bit order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc macros_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Spreads ports evenly between two points of one edge, in the order given,
# each on a routing track of the layer. Edges are west, east, south, north;
# positions run from low to high coordinate.
proc place_edge_pins {edge layer low high names} {
    set count [llength $names]
    if {$count == 0} {
        error "place_edge_pins: no ports for the $edge edge"
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set low_dbu [um_to_dbu $low]
    set high_dbu [um_to_dbu $high]
    set usable {}
    foreach track $tracks {
        if {$track >= $low_dbu && $track <= $high_dbu} {
            lappend usable $track
        }
    }
    set step [expr {[llength $usable] / $count}]
    if {$step < 2} {
        error "place_edge_pins: $count ports do not fit between $low and $high um on $layer"
    }
    set index [expr {$step / 2}]
    foreach name $names {
        set along [dbu_to_um [lindex $usable $index]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [dbu_to_um [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [dbu_to_um [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size [pin_size $edge $layer] -force_to_die_boundary
        incr index $step
    }
}

proc place_one_pin {edge layer along name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set target [um_to_dbu $along]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    set along [dbu_to_um $best]
    switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list [dbu_to_um [$die xMax]] $along] }
        south { set location [list $along 0] }
        north { set location [list $along [dbu_to_um [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
        -pin_size [pin_size $edge $layer] -force_to_die_boundary
}

# pins are the layer's minimum width and reach 0.24 um into the die
proc pin_size {edge layer} {
    set width [dbu_to_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    if {$edge in {west east}} {
        return [list 0.24 $width]
    }
    return [list $width 0.24]
}

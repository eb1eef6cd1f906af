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

# abstract LEF of a hardened block: write_abstract_lef -bloat_occupied_layers
# blocks each occupied layer over the bounding box of its shapes, which is
# smaller after placement than after routing and fill. Each obstruction is
# widened to the whole outline, so the placed and the routed block give the
# same abstract whenever they occupy the same layers, and the top is laid
# out with the LEF that it is signed off with.
proc write_block_abstract {path} {
    write_abstract_lef -bloat_occupied_layers $path
    set die [[ord::get_db_block] getDieArea]
    set box [format "RECT  %s %s %s %s ;" [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
        [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set in_obs 0
    set widened 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} { set in_obs 1 }
        if {$in_obs && $word eq "END"} { set in_obs 0 }
        if {$in_obs && $word eq "RECT"} {
            regexp {^(\s*)} $line -> indent
            set line "$indent$box"
            incr widened
        } elseif {$in_obs && $word ni {OBS LAYER}} {
            error "write_block_abstract: unexpected obstruction line '$line' in $path"
        }
        lappend out $line
    }
    if {$widened == 0} { error "write_block_abstract: no obstruction in $path" }
    set file [open $path w]
    puts -nonewline $file [join $out \n]
    close $file
    puts "abstract: $widened obstructions widened to the outline in [file tail $path]"
}

source $::env(QRE_ROOT)/flow/lib.tcl

set design $::env(QRE_CHECK_DESIGN)
source $::env(QRE_ROOT)/flow/$design/targets.tcl
read_db $::env(QRE_CHECK_DB)
puts "database $::env(QRE_CHECK_DB)"

set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc box_um {box} {
    return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# outline
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, %.1f um2; core %.3f x %.3f um, %.1f um2" \
    $die_width $die_height $die_area $core_width $core_height $core_area]
set outline [$block getDieAreaPolygon]
verdict [$outline isRect] rectangle \
    [expr {[$outline isRect] ? "die outline is a rectangle" : "die outline is a polygon of [expr {[[$outline getPoints] size] - 1}] corners"}]

# The outline rule makes the width the target ratio times the height,
# rounded up to its grid: 0.216 um for the slice's core, 0.432 um for the
# top's die. The aspect is held to that grid.
set ratio [lindex [dict get $targets aspect] 0]
if {$design eq "qre_slice"} {
    lassign [list core $core_width $core_height 0.216] measured width height grid
} else {
    lassign [list die $die_width $die_height 0.432] measured width height grid
}
set excess [expr {abs($width - $ratio * $height)}]
verdict [expr {$excess <= $grid + 1e-6}] aspect \
    [format "%s width to height %.4f, target %.4f, width %.3f um from the target's, at most %.3f" \
        $measured [expr {$width / $height}] $ratio $excess $grid]

# cell and macro area
# Fill and decap are not counted. Taps, ties, the clock tree and repair
# buffers are.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILL|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "standard cells over core less macros: %.2f%%" $cell_share]

# The sizing rule rounds the core height up to a whole row pair (2.16 um)
# and makes the width follow at the target ratio, so the core can exceed the
# area that it was sized for by the ratio of H squared to (H - 2.16) squared
# and never falls short of it.
if {[dict exists $targets utilization_pct]} {
    set target [dict get $targets utilization_pct]
    set floor [expr {$target * $ratio * ($core_height - 2.16) ** 2 / $core_area}]
    verdict [expr {$utilization >= $floor - 1e-6 && $utilization <= $target + 1e-6}] utilization \
        [format "cells and macros over core %.2f%%, target %s%% (%.2f%% to %s%%)" $utilization $target $floor $target]
} else {
    puts [format "NOTE utilization: cells and macros over core %.2f%%, no target at this level" $utilization]
}

# partition column and channels
# Channels are the vertical gaps between macros stacked with overlapping x
# extents, and between the column's end slices and the die edge. Gaps
# between macros side by side are strips that hold logic, so they are listed
# but not judged.
if {[dict exists $targets macros qre_slice column]} {
    set rule [dict get $targets macros qre_slice]
    set channel_max [dict get $rule channel_max]
    set column {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "qre_slice"} {
            lappend column $inst
        }
    }
    if {![llength $column]} {
        error "no qre_slice macro in the database"
    }
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    verdict [expr {[lmap inst $column {$inst getName}] eq [dict get $rule column]}] "column order" \
        "south to north: [lmap inst $column {$inst getName}], planned [dict get $rule column]"

    set lefts [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
    set rights [lsort -unique [lmap inst $column {[$inst getBBox] xMax}]]
    verdict [expr {[llength $lefts] == 1 && [llength $rights] == 1}] "column stacked" \
        "[llength $lefts] left and [llength $rights] right edges"
    set column_x0 [dbu_to_um [lindex $lefts 0]]
    set column_x1 [dbu_to_um [lindex $rights end]]
    # The floorplan puts the column on the 0.432 um grid, up to 0.216 um off
    # the centre line.
    set offset [expr {($column_x0 + $column_x1) / 2 - ($die_x0 + $die_x1) / 2}]
    verdict [expr {abs($offset) <= 0.5}] "column centred" [format "x %.3f to %.3f um, %.3f um off the die's centre line" $column_x0 $column_x1 $offset]

    set stacked {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $column_x0 && $x0 < $column_x1} {
            lappend stacked [list $y0 $y1 [$inst getName]]
        }
    }
    set stacked [lsort -real -index 0 $stacked]
    set below "die edge"
    set south $die_y0
    foreach item $stacked {
        lassign $item y0 y1 name
        set width [expr {$y0 - $south}]
        verdict [expr {$width >= 0 && $width <= $channel_max + 1e-6}] "channel $below to $name" \
            [format "%.3f um, at most %.1f" $width $channel_max]
        set below $name
        set south $y1
    }
    set width [expr {$die_y1 - $south}]
    verdict [expr {$width >= 0 && $width <= $channel_max + 1e-6}] "channel $below to die edge" \
        [format "%.3f um, at most %.1f" $width $channel_max]

    foreach a $macros {
        lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
        if {$ax1 > $column_x0 && $ax0 < $column_x1} continue
        set nearest ""
        foreach b $macros {
            if {$a eq $b} continue
            lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
            if {$bx1 <= $ax0 || $bx0 >= $ax1 || $by0 < $ay1} continue
            if {$nearest eq "" || $by0 < [lindex $nearest 0]} {
                set nearest [list $by0 [$b getName]]
            }
        }
        if {$nearest ne ""} {
            set width [expr {[lindex $nearest 0] - $ay1}]
            verdict [expr {$width <= $channel_max + 1e-6}] "channel [$a getName] to [lindex $nearest 1]" \
                [format "%.3f um, at most %.1f" $width $channel_max]
        }
        if {$ax1 <= $column_x0} {
            puts [format "NOTE strip [$a getName] to the column: %.3f um, holds logic, not judged" [expr {$column_x0 - $ax1}]]
        } elseif {$ax0 >= $column_x1} {
            puts [format "NOTE strip the column to [$a getName]: %.3f um, holds logic, not judged" [expr {$ax0 - $column_x1}]]
        }
    }
}

puts "phys_outline $design: $failures failed"
if {$failures} {
    exit 1
}

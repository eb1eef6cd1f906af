# abstract LEF of a hardened block: write_abstract_lef -bloat_occupied_layers
# blocks each occupied layer over the bounding box of its shapes, which is
# smaller after placement than after routing and fill. Each obstruction is
# widened to the whole outline, so the placed and the routed block give the
# same abstract whenever they occupy the same layers, and the top is laid
# out with the LEF that it is signed off with. A layer that the block uses
# for its supply straps alone (QRE_VIEW_OPEN_LAYERS) keeps no obstruction:
# the straps stand in the LEF as pins, and the top routes between them.
proc write_block_abstract {path} {
    set open_layers {}
    if {[info exists ::env(QRE_VIEW_OPEN_LAYERS)]} { set open_layers $::env(QRE_VIEW_OPEN_LAYERS) }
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
    set skip 0
    set opened 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} { set in_obs 1 }
        if {$in_obs && $word eq "END"} { set in_obs 0 }
        if {$in_obs && $word eq "LAYER"} {
            set skip [expr {[lindex [string trim $line] 1] in $open_layers}]
            if {$skip} { incr opened; continue }
        }
        if {$in_obs && $skip && $word eq "RECT"} continue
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
    if {[llength $open_layers] != $opened} { error "write_block_abstract: open layers $open_layers, $opened found in $path" }
    puts "abstract: $widened obstructions widened to the outline, $opened layers left open, in [file tail $path]"
}

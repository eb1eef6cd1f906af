source $::env(QRE_ROOT)/flow/lib.tcl

set design $::env(QRE_CHECK_DESIGN)
source $::env(QRE_ROOT)/flow/$design/targets.tcl

foreach lib $::env(QRE_CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_CHECK_DB)
read_sdc $::env(QRE_CHECK_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc box_um {box} {
    return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# outline
lassign [dict get $targets aspect] ratio tolerance
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict [expr {abs($aspect - $ratio) <= $tolerance * $ratio}] outline \
    [format "%.2f x %.2f um, width to height %.3f (target %.3f)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $ratio]

# utilization
set cell_area 0.0
set macro_area 0.0
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend std_cells $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $targets utilization_pct]} {
    verdict [expr {$utilization <= [dict get $targets utilization_pct]}] utilization \
        [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2; limit %s%%)" $utilization $cell_area $macro_area [dict get $targets utilization_pct]]
} else {
    puts [format "NOTE utilization: %.1f%% of the core, no target at this level" $utilization]
}

set global [expr {[info exists ::env(QRE_CHECK_GLOBAL)] && $::env(QRE_CHECK_GLOBAL) ne "" && $::env(QRE_CHECK_GLOBAL)}]

# macros
dict for {master_name rule} [dict get $targets macros] {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    set found [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
    verdict [expr {[llength $found] == [dict get $rule count]}] "macros $master_name" \
        "[llength $found] placed, [dict get $rule count] planned"

    set position 0
    foreach inst $found {
        set name [$inst getName]
        set planned [lindex [dict get $rule orient] [expr {min($position, [llength [dict get $rule orient]] - 1)}]]
        incr position
        verdict [expr {[$inst getOrient] eq $planned}] "orientation $name" \
            "[$inst getOrient], planned $planned"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "fixed $name" [$inst getPlacementStatus]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "inside $name" \
            [format "(%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1]
    }

    if {[dict exists $rule row]} {
        set bottoms [lsort -unique [lmap inst $found {[$inst getBBox] yMin}]]
        set gap [expr {[llength $bottoms] ? [dbu_to_um [lindex $bottoms 0]] - $core_y0 : -1}]
        verdict [expr {[llength $bottoms] == 1 && $gap >= 0 && $gap <= 2.5}] "row $master_name" \
            [format "%d row(s), %.2f um above the south core edge" [llength $bottoms] $gap]
    }

    if {[dict exists $rule pin_channel]} {
        set west $core_x0
        foreach inst $found {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set channel [expr {$x0 - $west}]
            verdict [expr {$channel >= [dict get $rule pin_channel] - 1e-6}] "pin channel [$inst getName]" \
                [format "%.2f um west of the pins, at least %.1f" $channel [dict get $rule pin_channel]]
            set west $x1
        }
    }

    # mirrored pairs face their pins into one shared channel
    if {[dict exists $rule pair_channel]} {
        foreach {west_way east_way} $found {
            if {$east_way eq ""} continue
            set channel [expr {[dbu_to_um [[$east_way getBBox] xMin]] - [dbu_to_um [[$west_way getBBox] xMax]]}]
            verdict [expr {$channel >= [dict get $rule pair_channel] - 1e-6}] "pair channel [$west_way getName]" \
                [format "%.2f um to [$east_way getName], at least %.1f" $channel [dict get $rule pair_channel]]
        }
    }

    # no row and no cell in the row's gaps and channels
    if {[dict exists $rule keepout]} {
        lassign [box_um [[lindex $found 0] getBBox]] row_x0 row_y0
        lassign [box_um [[lindex $found end] getBBox]] - - row_x1 row_y1
        set row_y1 [expr {$row_y1 + [dict get $rule keepout]}]
        set crossing 0
        foreach row [$block getRows] {
            lassign [box_um [$row getBBox]] x0 y0 x1 y1
            if {$x1 > $row_x0 + 1e-6 && $x0 < $row_x1 - 1e-6 && $y1 > $row_y0 + 1e-6 && $y0 < $row_y1 - 1e-6} { incr crossing }
        }
        verdict [expr {$crossing == 0}] "row keep-out $master_name" \
            [format "%d rows within (%.2f %.2f) (%.2f %.2f)" $crossing $row_x0 $row_y0 $row_x1 $row_y1]
        set inside 0
        foreach inst $std_cells {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$x1 > $row_x0 + 1e-6 && $x0 < $row_x1 - 1e-6 && $y1 > $row_y0 + 1e-6 && $y0 < $row_y1 - 1e-6} { incr inside }
        }
        if {$global} {
            puts "NOTE cell keep-out $master_name: not judged on a global placement ($inside standard cells inside)"
        } else {
            verdict [expr {$inside == 0}] "cell keep-out $master_name" "$inside standard cells inside"
        }
    }

    if {[dict exists $rule column]} {
        set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
        verdict [expr {[lmap inst $column {$inst getName}] eq [dict get $rule column]}] "column order" \
            "south to north: [lmap inst $column {$inst getName}]"
        set south $die_y0
        set widest 0.0
        foreach inst $column {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set widest [expr {max($widest, $y0 - $south)}]
            set south $y1
        }
        set widest [expr {max($widest, $die_y1 - $south)}]
        verdict [expr {$widest <= [dict get $rule channel_max] + 1e-6}] "column channels" \
            [format "widest %.2f um, at most %.1f" $widest [dict get $rule channel_max]]
        set centers [lmap inst $column {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]
        set middle [um_to_dbu [expr {($die_x0 + $die_x1) / 2}]]
        set offset [tcl::mathfunc::max {*}[lmap center $centers {expr {abs($center - $middle)}}]]
        verdict [expr {[dbu_to_um $offset] <= 1.0}] "column centred" [format "%.2f um off the die's centre line" [dbu_to_um $offset]]
        set column_left [tcl::mathfunc::min {*}[lmap inst $column {dbu_to_um [[$inst getBBox] xMin]}]]
        set column_right [tcl::mathfunc::max {*}[lmap inst $column {dbu_to_um [[$inst getBBox] xMax]}]]
    }

    if {[dict exists $rule strip]} {
        set side [dict get $rule strip]
        foreach inst $found {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {![info exists column_left]} {
                verdict 0 "strip [$inst getName]" "no column to hold it against"
                continue
            }
            set ok [expr {$side eq "west" ? $x1 <= $column_left : $x0 >= $column_right}]
            verdict $ok "strip [$inst getName]" [format "x %.2f to %.2f, %s of the slice column" $x0 $x1 $side]
        }
    }
}

# keep-outs
# No standard cell may enter a macro or the halo that cuts the rows around it.
# A global placement is not yet legal, so there they are only counted.
set halo_x [expr {$global ? 0.0 : ([info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 2.0)}]
set halo_y [expr {$global ? 0.0 : ([info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 2.0)}]
if {!$global && [dict exists $targets macro_halo]} {
    lassign [dict get $targets macro_halo] halo_x halo_y
}
set intruders 0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set mx0 [expr {$mx0 - $halo_x + 0.001}]
    set mx1 [expr {$mx1 + $halo_x - 0.001}]
    set my0 [expr {$my0 - $halo_y + 0.001}]
    set my1 [expr {$my1 + $halo_y - 0.001}]
    foreach inst $std_cells {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$global} {
            set x0 [set x1 [expr {($x0 + $x1) / 2}]]
            set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        }
        if {$x1 >= $mx0 && $x0 <= $mx1 && $y1 >= $my0 && $y0 <= $my1} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] within the keep-out of [$macro getName]"
            }
        }
    }
}
if {$global} {
    puts "NOTE keep-outs: not judged on a global placement, which legalization still moves ($intruders cell centres inside a macro)"
} else {
    verdict [expr {$intruders == 0}] keep-outs "$intruders cells inside a macro keep-out ($halo_x by $halo_y um)"
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
        if {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1} {
            incr overlaps
        }
    }
}
verdict [expr {$overlaps == 0}] "macro overlaps" "$overlaps pairs"

# pin sides
set edges [dict get $targets edges]
set misplaced 0
set unplaced 0
set layer_top [[$tech findLayer [dict get $targets signal_layer_top]] getRoutingLevel]
set too_high 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned {}
    dict for {edge patterns} $edges {
        if {[matches_any $name $patterns]} {
            lappend planned $edge
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr unplaced
        puts "  $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    set edge ""
    if {$x0 <= $die_x0 + 0.001} { set edge west }
    if {$x1 >= $die_x1 - 0.001} { set edge east }
    if {$y0 <= $die_y0 + 0.001} { set edge south }
    if {$y1 >= $die_y1 - 0.001} { set edge north }

    if {[dict exists $targets west_outputs]} {
        set direction [$bterm getIoType]
        set rule_edge [expr {$direction eq "INPUT" ? "west" : "east"}]
        if {$name in [dict get $targets west_outputs]} { set rule_edge west }
        if {$name in [dict get $targets east_inputs]} { set rule_edge east }
        if {$rule_edge ne $edge} {
            incr misplaced
            puts "  $name ($direction) on the $edge edge, inputs go west and outputs east"
        }
    }
    if {[llength $planned] != 1 || [lindex $planned 0] ne $edge} {
        incr misplaced
        puts "  $name on the '$edge' edge, planned '$planned'"
    }
    if {[[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel] > $layer_top} {
        incr too_high
    }
}
verdict [expr {$misplaced == 0 && $unplaced == 0}] "pin sides" "$misplaced misplaced, $unplaced without a pin"
verdict [expr {$too_high == 0}] "pin layers" "$too_high signal pins above [dict get $targets signal_layer_top]"

dict for {name rule} [dict get $targets clock_pins] {
    lassign $rule edge fraction
    lassign [box_um [pin_box $name]] x0 y0 x1 y1
    if {$edge in {west east}} {
        set position [expr {(($y0 + $y1) / 2 - $die_y0) / ($die_y1 - $die_y0)}]
    } else {
        set position [expr {(($x0 + $x1) / 2 - $die_x0) / ($die_x1 - $die_x0)}]
    }
    verdict [expr {abs($position - $fraction) <= 0.02}] "clock pin $name" \
        [format "at %.3f of the %s edge, planned %.3f" $position $edge $fraction]
}
if {[dict exists $targets north_west_half]} {
    set stray 0
    foreach name [ports_matching [dict get $targets north_west_half]] {
        lassign [box_um [pin_box $name]] x0 y0 x1 y1
        if {$x1 > ($die_x0 + $die_x1) / 2} {
            incr stray
        }
    }
    verdict [expr {$stray == 0}] "north pins, west half" "$stray beyond the middle"
}

# routing layers
set config_text ""
foreach name {config.mk layout.mk} {
    set config [open $::env(QRE_ROOT)/flow/$design/$name]
    append config_text [read $config]
    close $config
}
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config_text -> max_layer
verdict [expr {[info exists max_layer] && $max_layer eq [dict get $targets signal_layer_top]}] "routing layers" \
    "the flow routes signals up to [expr {[info exists max_layer] ? $max_layer : {an unset layer}}], planned [dict get $targets signal_layer_top]"

foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
        verdict [expr {[dict get $targets supply_pin_layer] eq ""}] "supply pins $supply" \
            "none, planned '[dict get $targets supply_pin_layer]'"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq [dict get $targets supply_pin_layer]}] "supply pins $supply" \
        "on $layers, planned [dict get $targets supply_pin_layer]"
}
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        incr signal_wires
    }
}
verdict [expr {$signal_wires == 0}] "special wires" "$signal_wires on signal nets"
if {[dict exists $targets power_only_layers]} {
    set offenders 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            puts "NOTE routing: signal wires exist, their layers are not checked here"
            break
        }
    }
}

# scan chains
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port, which must carry the same index. Repair may have put
# buffers or inverters on the way, so nets are followed through them.
proc buffered_fanout {net} {
    set reached [dict create [$net getName] $net]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $reached [$next getName]]} {
                    dict set reached [$next getName] $next
                    lappend queue $next
                }
            }
        }
    }
    return [dict values $reached]
}

set register_clock {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

set enable_nets {}
foreach net [buffered_fanout [[$block findBTerm scan_en] getNet]] {
    dict set enable_nets [$net getName] 1
}

set chain_ends {}
set chain_blocks {}
set chained {}
set chain_count 0
set chain_lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set members {}
    set blocks_passed {}
    set ended ""
    set fault ""
    while {$net ne "NULL"} {
        set next {}
        set outputs {}
        foreach reached [buffered_fanout $net] {
            foreach out [$reached getBTerms] {
                if {[string match scan_out* [$out getName]]} {
                    lappend outputs [$out getName]
                }
            }
            foreach iterm [$reached getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend next [$iterm getInst]
                } elseif {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> through]} {
                    lappend next [list [$iterm getInst] $through]
                }
            }
        }
        if {[llength $outputs] + [llength $next] != 1} {
            set fault "[llength $next] scan inputs and [llength $outputs] scan outputs after [llength $members] flops"
            break
        }
        if {[llength $outputs]} {
            set ended [lindex $outputs 0]
            break
        }
        set next [lindex $next 0]
        if {[llength $next] == 2} {
            lassign $next macro through
            lappend blocks_passed [$macro getName]
            set net [[$macro findITerm "scan_out\[$through\]"] getNet]
            continue
        }
        if {[lsearch -exact $members $next] >= 0} {
            set fault "loop"
            break
        }
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    set ok [expr {$ended eq "scan_out\[$index\]" && [llength $members] > 0}]
    set through [expr {[llength $blocks_passed] ? ", through $blocks_passed" : ""}]
    verdict $ok "chain $index" "[llength $members] flops$through, ends at '$ended' $fault"
    if {$ok} {
        incr chain_count
        dict set chain_lengths $index [llength $members]
        foreach inst $members {
            dict set chained [$inst getName] $index
        }
        dict set chain_ends $index [lindex $members end]
        dict set chain_blocks $index $blocks_passed
    }
}

set scan_flops 0
set unchained 0
set wrong_enable 0
foreach inst $std_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
        incr unchained
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
        incr wrong_enable
    }
}
verdict [expr {$unchained == 0 && $scan_flops > 0}] "scan flops chained" "$unchained of $scan_flops outside every chain"
verdict [expr {$wrong_enable == 0}] "scan enable" "$wrong_enable scan flops not on scan_en"

# A chain must not end on the first stage of a synchronizer, whose D comes
# from a register of another clock.
set synchronizer_ends 0
dict for {index last} $chain_ends {
    set d_net [[$last findITerm D] getNet]
    if {$d_net eq "NULL"} continue
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getName]
        if {[dict exists $register_clock $driver] && [dict exists $register_clock [$last getName]]
            && [dict get $register_clock $driver] ne [dict get $register_clock [$last getName]]} {
            incr synchronizer_ends
            puts "  chain $index ends on [$last getName], fed from $driver of another clock"
        }
    }
}
verdict [expr {$synchronizer_ends == 0}] "chain ends" "$synchronizer_ends chains end on a synchronizer's first stage"

set planned_chains 0
dict for {clock count} [dict get $targets chains] {
    incr planned_chains $count
    set registers [all_registers -clock [get_clocks $clock] -cells]
    set indices {}
    foreach cell $registers {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $chained $name]} {
            dict set indices [dict get $chained $name] 1
        }
    }
    verdict [expr {[dict size $indices] == $count}] "chains on $clock" "[dict size $indices] chains, planned $count"
    if {[dict exists $targets threads $clock]} {
        set planned [dict get $targets threads $clock]
        set astray 0
        foreach index [dict keys $indices] {
            if {[dict get $chain_blocks $index] ne $planned} {
                incr astray
            }
        }
        verdict [expr {$astray == 0}] "chains through blocks on $clock" "$astray chains not through $planned in that order"
    }
    set lengths [lmap index [dict keys $indices] {dict get $chain_lengths $index}]
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        verdict [expr {$longest <= 1.1 * $shortest + 1}] "chain balance $clock" "$shortest to $longest flops"
    }
}
verdict [expr {$chain_count == $planned_chains}] "chain count" "$chain_count complete chains, planned $planned_chains"

set kept {}
foreach inst $std_cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend kept "[$inst getName] ($master)"
    }
}
foreach item $kept {
    puts "NOTE non-scan register: $item"
}

# clock network cells
# From each clock port forward: only buffers, inverters and clock gates may
# pass the clock on; registers, gates and macros end it.
set clock_patterns $::env(QRE_CLOCK_CELLS)
set foreign 0
set clock_cells 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set queue [list $net]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock]} continue
                if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "CLK"} continue
                if {[string match ICG* $master] && $pin eq "CLK"} {
                    incr clock_cells
                    lappend queue [[$inst findITerm GCLK] getNet]
                    continue
                }
                if {[matches_any $master $clock_patterns] && [regexp {^(BUF|INV|CKINV)} $master]} {
                    incr clock_cells
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                    continue
                }
                incr foreign
                if {$foreign <= 5} {
                    puts "  clock [get_name $clock] reaches [$inst getName]/$pin ($master)"
                }
            }
        }
    }
}
verdict [expr {$foreign == 0}] "clock cells" "$clock_cells buffers, inverters and gates; $foreign other cells on clock nets"

# threshold voltage and delay cells
set slvt 0
set delay 0
set logic_cells 0
foreach inst $std_cells {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[matches_any $master $::env(QRE_DELAY_CELLS)]} { incr delay }
}
set slvt_pct [expr {100.0 * $slvt / max($logic_cells, 1)}]
verdict [expr {$slvt_pct <= [dict get $targets slvt_pct]}] "slvt share" \
    [format "%d of %d cells, %.1f%% (at most %s%%)" $slvt $logic_cells $slvt_pct [dict get $targets slvt_pct]]
verdict [expr {$delay == 0}] "delay cells" "$delay before hold repair"

puts "check_floorplan $design: $failures failed"
if {$failures} {
    exit 1
}

source $::env(QRE_ROOT)/flow/lib.tcl

set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from a register of another clock: its output port would then be driven
# by a metastable flop.
proc synchronizer_stage {inst members} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        return 0
    }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]] && ![dict exists $members [$driver getName]]} {
            return 1
        }
    }
    return 0
}

set blocks [expr {[info exists ::env(QRE_SCAN_BLOCKS)] ? $::env(QRE_SCAN_BLOCKS) : {}}]

# clock:first_port:chains
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach spec $::env(QRE_SCAN_CHAINS) {
    if {![regexp {^(\w+):(\d+):(\d+)$} $spec -> clock first count]} {
        error "scan: chain setting '$spec' is not clock:first_port:chains"
    }

    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] eq "NULL"} continue
        lappend flops [list $inst {*}[center $inst]]
    }
    set members {}
    foreach flop $flops {
        dict set members [[lindex $flop 0] getName] 1
    }
    if {[llength $flops] < $count} {
        error "scan: [llength $flops] scan flops on $clock for $count chains"
    }

    # Chains whose ports stand on the west or east edge take horizontal
    # bands and run west to east; on the south or north edge, vertical bands
    # running south to north. Bands go to chains in the order of their pins.
    lassign [port_center "scan_in\[$first\]"] pin_x pin_y
    set die [$block getDieArea]
    set sideways [expr {$pin_x <= [$die xMin] || $pin_x >= [$die xMax]}]
    set across [expr {$sideways ? 2 : 1}]
    set along [expr {$sideways ? 1 : 2}]

    set chains {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend chains [list $chain [lindex [port_center "scan_in\[$chain\]"] $across-1]]
    }
    set chains [lsort -real -index 1 $chains]

    set flops [lsort -integer -index $across $flops]
    set total [llength $flops]
    set column [um_to_dbu 2.0]
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex $chains $band 0]
        set lo [expr {$band * $total / $count}]
        set hi [expr {($band + 1) * $total / $count - 1}]

        # serpentine through 2 um columns, alternating direction
        set ordered {}
        foreach flop [lrange $flops $lo $hi] {
            set key [expr {[lindex $flop $along] / $column}]
            set cross [lindex $flop $across]
            lappend ordered [list [lindex $flop 0] $key [expr {$key % 2 ? -$cross : $cross}]]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        set insts [lmap item $ordered {lindex $item 0}]

        # Chains that thread hardened blocks pass through them first, from
        # the input pin, and then collect the band towards the output pin.
        set previous [port_net "scan_in\[$chain\]"]
        set threaded 0
        foreach name $blocks {
            set inst [$block findInst $name]
            set block_in [$inst findITerm "scan_in\[$chain\]"]
            if {$block_in eq "NULL"} continue
            if {[$block_in getNet] ne "NULL"} {
                $block_in disconnect
            }
            $block_in connect $previous
            set block_out [$inst findITerm "scan_out\[$chain\]"]
            set previous [$block_out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_through_${name}_$chain"]
                $block_out connect $previous
            }
            incr threaded
        }
        if {$threaded} {
            set insts [lreverse $insts]
        }
        if {[llength $insts] > 1 && [synchronizer_stage [lindex $insts end] $members]} {
            set insts [lreplace $insts end-1 end [lindex $insts end] [lindex $insts end-1]]
        }

        # stitch
        foreach inst $insts {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old [$out_port getNet]
        $out_port disconnect
        $out_port connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }

        puts $report "chain $chain $clock [llength $insts] [join [lmap inst $insts {$inst getName}] { }]"
        puts "scan: chain $chain on $clock, [llength $insts] flops, through $threaded blocks"
    }
}
close $report

# ties left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
}

# cells added since the grid was built
global_connect

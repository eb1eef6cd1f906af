source $::env(QRE_ROOT)/flow/lib.tcl

read_db $::env(QRE_BAD_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set kind $::env(QRE_BAD_KIND)

proc clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend found $inst
        }
    }
    return $found
}

proc data_flop {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
            return $inst
        }
    }
    error "no scan flop with a D net"
}

switch $kind {
    slvt {
        # a third of the cells moved to SLVT
        set cells {}
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILL|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
            lappend cells $inst
        }
        set wanted [expr {int(ceil(0.33 * [llength $cells]))}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} break
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} continue
            set slvt [$db findMaster ${base}SL]
            if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
                incr swapped
            }
        }
        puts "bad input: $swapped of [llength $cells] cells swapped to SLVT"
    }
    core {
        # core and rows cut at 80 um, so the core is no longer 1.6:1
        set removed 0
        foreach row [$block getRows] {
            if {[lindex [$row getOrigin] 1] >= [um_to_dbu 80]} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        set core [$block getCoreArea]
        set cut [odb::Rect]
        $cut init [$core xMin] [$core yMin] [$core xMax] [um_to_dbu 80]
        $block setCoreArea $cut
        puts "bad input: core top moved from [dbu_to_um [$core yMax]] to 80 um, $removed rows removed"
    }
    sparse {
        # core and die grown by 5% each way at the same aspect
        set core [$block getCoreArea]
        set die [$block getDieArea]
        set grown [odb::Rect]
        $grown init [$core xMin] [$core yMin] [expr {[$core xMin] + round(1.05 * [$core dx])}] \
            [expr {[$core yMin] + round(1.05 * [$core dy])}]
        $block setCoreArea $grown
        set outline [odb::Rect]
        $outline init 0 0 [expr {[$grown xMax] + [$core xMin]}] [expr {[$grown yMax] + [$core yMin]}]
        $block setDieArea $outline
        puts "bad input: core grown to [dbu_to_um [$grown dx]] x [dbu_to_um [$grown dy]] um"
    }
    channel {
        # u_slice2 moved 2 um north
        set slice [$block findInst u_slice2]
        lassign [$slice getLocation] x y
        $slice setPlacementStatus PLACED
        $slice setLocation $x [expr {$y + [um_to_dbu 2.0]}]
        $slice setPlacementStatus FIRM
        puts "bad input: u_slice2 moved from y [dbu_to_um $y] to [dbu_to_um [expr {$y + [um_to_dbu 2.0]}]] um"
    }
    outline {
        # die widened by 20 um at the north-east corner, an L shape
        set die [$block getDieArea]
        set right [$die xMax]
        set wide [expr {$right + [um_to_dbu 20]}]
        set notch [expr {[$die yMax] - [um_to_dbu 50]}]
        set points [odb::Points]
        foreach {x y} [list 0 0 0 [$die yMax] $right [$die yMax] $right $notch $wide $notch $wide 0] {
            $points push [odb::new_Point $x $y]
        }
        set outline [$block getDieAreaPolygon]
        $outline setPoints $points
        $block setDieArea $outline
        puts "bad input: die widened to [dbu_to_um $wide] um below y [dbu_to_um $notch] um"
    }
    clock_gate {
        # one clock tree buffer replaced by a two-input AND on its input net
        set buffer [lindex [clock_buffers] 0]
        set in_net [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] bad_clock_and]
        lassign [$buffer getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts "bad input: [$buffer getName] ([[$buffer getMaster] getName]) on [$in_net getName] replaced by bad_clock_and"
        odb::dbInst_destroy $buffer
        [$gate findITerm A] connect $in_net
        [$gate findITerm B] connect $in_net
        [$gate findITerm Y] connect $out_net
    }
    delay {
        set delay_master [$db findMaster HB1xp67_ASAP7_75t_R]

        # a clock tree buffer swapped to a delay cell
        set buffer [lindex [clock_buffers] 1]
        puts "bad input: [$buffer getName] ([[$buffer getMaster] getName]) swapped to HB1xp67 on [[[$buffer findITerm A] getNet] getName]"
        $buffer swapMaster $delay_master

        # a delay cell on a data net, driving nothing
        set flop [data_flop]
        set data_net [[$flop findITerm D] getNet]
        set dangling [odb::dbInst_create $block $delay_master bad_dangling_delay]
        [$dangling findITerm A] connect $data_net
        [$dangling findITerm Y] connect [odb::dbNet_create $block bad_dangling_net]
        puts "bad input: bad_dangling_delay on [$data_net getName], output unloaded"

        # a delay cell in front of a flop's D, which the check accepts
        set held [odb::dbInst_create $block $delay_master good_hold_delay]
        set held_net [odb::dbNet_create $block good_hold_net]
        [$flop findITerm D] disconnect
        [$held findITerm A] connect $data_net
        [$held findITerm Y] connect $held_net
        [$flop findITerm D] connect $held_net
        puts "bad input: good_hold_delay between [$data_net getName] and [$flop getName]/D"
    }
    default {
        error "unknown bad input $kind"
    }
}

write_db $::env(QRE_BAD_ODB)

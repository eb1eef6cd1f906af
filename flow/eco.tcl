# ECO on the routed block
# Reads RESULTS/5_route.odb (kept as 5_route_pre_eco.odb), repairs hold,
# setup and slew against the block's own extraction, places the new and
# resized cells among the fixed ones, routes the nets that the repair
# changed, and writes 5_route.odb.
#
# Method. The repair is made on extracted parasitics, so it sees what
# sign-off sees. The extraction runs in a session of its own
# (flow/eco_extract.tcl), which writes RESULTS/5_eco_before.spef and no
# database: extract_parasitics rewrites every stored wire of the session's
# database in its own order, and a route that starts from such wires reads
# them as broken. That is why the first ECOs of passes b04 and b05 routed
# the whole block again over the standing wires, and why pass b06 took every
# signal wire off and routed the block again in full, which moved the slews
# of nets that the ECO had not touched (b06 slice: head_dmsg_tag[7] from
# 0.184 ns before the ECO to 0.376 ns after it, with the same cells).
#
# In an incremental route every net keeps its wire unless the ECO changed
# it: a net whose pins changed (a cell added, removed, resized to another
# outline or moved, or a pin connected or disconnected) loses its wire and
# gets a new global route from the incremental global router, and the
# detailed router routes those nets among the standing wires. A
# threshold-voltage swap keeps the outline and the pin shapes, and its nets
# keep their wires. The first round may instead route the block again in
# full (QRE_ECO_FIRST_ROUTE, below).
# The database is timed on its own extraction with the level's own
# constraints (flow/eco_load.tcl), as sign-off times it.
source [file join [file dirname [info script]] eco_load.tcl]
eco_load 5_route.odb before [file join $::env(RESULTS_DIR) 5_eco_before.spef]
set block [ord::get_db_block]

proc slack_report {label} {
    puts "eco $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, setup tns [format %.1f [total_negative_slack -max]] ps, hold tns [format %.1f [total_negative_slack -min]] ps"
}

slack_report before
set_dont_use $::env(DONT_USE_CELLS)

# cell state before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# the pins of every signal net before the repair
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

# the nets of the clock network: every net of signal type CLOCK (the tree
# builder's, the clock-tree stage's and this stage's), and from every
# register's clock pin up through buffers, inverters and clock gates to the
# clock port, which takes in the repair's repeaters on tree nets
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

# Rounds. The stage runs the ECO in rounds (QRE_ECO_ROUND, from
# flow/backend.mk), each on the extraction of the round before. Only the
# first round changes the clock tree and constant nets, and its route is
# QRE_ECO_FIRST_ROUTE: "full" takes every signal wire off and routes the
# block again, "incremental" routes only the changed nets. A later round
# repairs data nets only and routes incrementally: on the b06 slice a second
# round that split a clock leaf again hung the copy on an upper tree net
# whose new wire the repair could only estimate, and hold fell to -39.3 ps.
set round [expr {[info exists ::env(QRE_ECO_ROUND)] ? $::env(QRE_ECO_ROUND) : 1}]
set first_round [expr {$round == 1}]
set full_route [expr {$first_round && $::env(QRE_ECO_FIRST_ROUTE) eq "full"}]
# "data": every data net is routed again in its standing guide, and every
# clock net that the round did not change keeps its wire. A full route moves
# the clock wires too: in the b08 top it moved a capture clock 13.1 ps later
# after the hold repair, with the data path unchanged, and hold fell from
# +10 ps at the repair to -16.8 ps at sign-off.
set data_route [expr {$first_round && $::env(QRE_ECO_FIRST_ROUTE) eq "data"}]
set port_clock_round [expr {[env_var_exists_and_non_empty QRE_ECO_PORT_CLOCK_ROUND] && $round == $::env(QRE_ECO_PORT_CLOCK_ROUND)}]
# A round after the port-clock round feeds port registers again when one
# stands more than QRE_ECO_PORT_CLOCK_TOLERANCE_PS after their mean on this
# round's extraction. The port-clock round times its chains with the new nets
# as pins only: in run c14 it put u_dev_ingress/answered at 477.7 ps, and the
# routed database read 535.5 ps against a mean of 459.2 ps.
if {!$port_clock_round && [env_var_exists_and_non_empty QRE_ECO_PORT_CLOCK_ROUND] && $round > $::env(QRE_ECO_PORT_CLOCK_ROUND)} {
    source [file join [file dirname [info script]] eco_port_clocks.tcl]
    set port_registers [eco_port_clock_registers [ord::get_db_block] $::env(QRE_PORT_CLOCK)]
    set port_mean [port_clock_mean $port_registers]
    set port_latest [eco_port_clock_latest [lmap inst $port_registers { $inst findITerm CLK }]]
    puts [format "eco: port registers of %s at a mean of %.1f ps, the latest %+.1f ps from it" $::env(QRE_PORT_CLOCK) $port_mean [expr {$port_latest - $port_mean}]]
    if {$port_latest - $port_mean > $::env(QRE_ECO_PORT_CLOCK_TOLERANCE_PS)} { set port_clock_round 1 }
}
puts "eco: round $round, [expr {$first_round ? "clock leaves and constant nets mended" : "data nets only"}][expr {$port_clock_round ? ", late port registers fed anew" : ""}], [expr {$full_route ? "full" : ($data_route ? "data nets in full, clock wires kept" : "incremental")}] route"

# the standing global route, which the incremental router updates
if {!$full_route} {
    global_route -start_incremental
}

# Clock leaves. The clock-tree stage splits leaves on placement parasitics,
# which read a routed leaf's wire short, and it passes over a leaf that
# carries one of the tree builder's dummy loads: at the top of pass b05 one
# leaf of 19 sinks over 49 um, already a BUFx24, gave 87.8 ps at TT against
# 60 ps, and in the b06 slice a BUFx16f with 11 registers and a dummy INVx8
# over 60 um gave 81.3 ps at TT after the ECO's route. Here a leaf is
# changed when its worst sink reads over QRE_ECO_CLOCK_SLEW_PS at the slow
# corner on the extraction, or when its registers spread over more than
# QRE_ECO_CLOCK_SPAN_UM (width plus height), since the route after the ECO
# moves a long leaf's slew the most. A clock gate takes the kit's ICGx5 of
# its threshold voltage. A buffer leaf that spreads too far, or that has the
# largest buffer already, is split in two along the longer side of its
# registers, each half from a copy at its registers' centre fed from the
# leaf's input; a dummy load stays with the first half. Any other buffer
# leaf over the slew limit gets the largest buffer. Slews read in the
# Liberty time unit, picoseconds in this kit.
set clock_limit $::env(QRE_ECO_CLOCK_SLEW_PS)
set span_limit [expr {$::env(QRE_ECO_CLOCK_SPAN_UM) * [$block getDbUnitsPerMicron]}]
set largest [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# a dummy load: a cell on a clock net whose output drives nothing
proc dummy_load {inst} {
    if {[[$inst getMaster] isSequential]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

if {$first_round} {
set worst_by_driver {}
foreach pin [all_registers -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst_by_driver $inst] || [dict get $worst_by_driver $inst] < $slew} {
        dict set worst_by_driver $inst $slew
    }
}
# a number that no instance or net of the block carries after prefix, so
# that a later round of the ECO adds cells beside an earlier round's
proc fresh_index {block instance_prefix net_prefix index} {
    while {[$block findInst $instance_prefix$index] ne "NULL" || [$block findNet $net_prefix$index] ne "NULL"} {
        incr index
    }
    return $index
}

set split_index 0
dict for {inst slew} $worst_by_driver {
    set master [$inst getMaster]
    set output_term [$inst findITerm Y]
    if {$output_term eq "NULL"} { set output_term [$inst findITerm GCLK] }
    if {$output_term eq "NULL"} continue
    set registers {}
    set loads {}
    set leaf 1
    foreach iterm [[$output_term getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend registers [list $x $y $iterm]
        } elseif {[dummy_load [$iterm getInst]]} {
            lappend loads $iterm
        } else {
            set leaf 0
        }
    }
    if {!$leaf || [llength $registers] < 2} continue
    set xs {}
    set ys {}
    foreach register $registers { lappend xs [lindex $register 0]; lappend ys [lindex $register 1] }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {$width + $height > $span_limit}]
    if {$slew <= $clock_limit && !$spread} continue
    set reason "[format %.1f $slew] ps, [llength $registers] registers over [format %.1f [expr {($width + $height) / double([$block getDbUnitsPerMicron])}]] um"

    # a clock gate copied to its registers takes the kit's ICGx5
    if {[regexp {^ICGx[0-4]_(ASAP7_75t_.*)$} [$master getName] -> suffix]} {
        if {$slew <= $clock_limit} continue
        set stronger [[ord::get_db] findMaster ICGx5_$suffix]
        if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            puts "eco: clock gate [$inst getName] at $reason, [$master getName] -> [$stronger getName]"
        }
        continue
    }
    if {![string match BUF* [$master getName]]} {
        puts "eco: clock leaf [$inst getName] ([$master getName]) at $reason is no buffer, left"
        continue
    }
    if {!$spread && [$master getName] ne [$largest getName]} {
        $inst swapMaster $largest
        puts "eco: clock leaf [$inst getName] at $reason, [$master getName] -> [$largest getName]"
        continue
    }
    set input [[$inst findITerm A] getNet]
    set axis [expr {$width >= $height ? 0 : 1}]
    set registers [lsort -integer -index $axis $registers]
    set half [expr {[llength $registers] / 2}]
    set split_index [fresh_index $block eco_clock_split_ eco_clock_split_net_ $split_index]
    set copy [odb::dbInst_create $block $master eco_clock_split_$split_index]
    set net [odb::dbNet_create $block eco_clock_split_net_$split_index]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach group [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]] target [list $inst $copy] {
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member x y iterm
            if {$target eq $copy} { $iterm connect $net }
            incr sum_x $x
            incr sum_y $y
        }
        $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $target setPlacementStatus PLACED
    }
    puts "eco: clock leaf [$inst getName] at $reason split in two ([llength $loads] dummy loads stay)"
    incr split_index
}
}

# Later rounds. A round's route moves clock slews too, and the top's
# port-clock step in its second round hangs new loads on clock nets: in run
# c13 five register clock pins of u_rsp_synth/u_merge read 60.893 ps at TT
# after the last round, which left the clock tree as it was. Where
# QRE_ECO_LATE_CLOCK_SWAP is set, a round after the first gives each leaf
# over QRE_ECO_CLOCK_SLEW_PS the stronger master in place (a clock gate the
# kit's ICGx5, a buffer the largest buffer) and splits nothing, because a
# split in a later round once hung its copy on an upper tree net.
set late_swaps 0
if {!$first_round && [env_var_exists_and_non_empty QRE_ECO_LATE_CLOCK_SWAP]} {
set worst_by_driver {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![dict exists $worst_by_driver $inst] || [dict get $worst_by_driver $inst] < $slew} {
        dict set worst_by_driver $inst $slew
    }
}
dict for {inst slew} $worst_by_driver {
    set master [$inst getMaster]
    set stronger "NULL"
    if {[regexp {^ICGx[0-4]_(ASAP7_75t_.*)$} [$master getName] -> suffix]} {
        set stronger [[ord::get_db] findMaster ICGx5_$suffix]
    } elseif {[string match BUF* [$master getName]] && [$master getName] ne [$largest getName]} {
        set stronger $largest
    }
    if {$stronger eq "NULL"} {
        puts "eco: clock leaf [$inst getName] ([$master getName]) at [format %.1f $slew] ps has no stronger master, left"
        continue
    }
    $inst swapMaster $stronger
    puts "eco: clock leaf [$inst getName] at [format %.1f $slew] ps, [$master getName] -> [$stronger getName]"
    incr late_swaps
}
}

# Registers on upper tree nets. The leaf repair above passes over a net
# that also feeds clock buffers, and a register can sit on such a net: at
# the top of pass b07 the repeater wire17428 (BUFx16f) drove two leaf
# buffers and u_containment/dev_open_seen[1] over about 85 um, which read
# 116.6 ps at SS. Where a register on such a net reads over
# QRE_ECO_CLOCK_SLEW_PS, the registers of the net move to a copy of its
# driver, fed from the driver's input and placed beside the driver, and the
# clock buffers stay. Placed at the registers' centre (pass b09), the copy
# hung a long new wire on the driver's input net, which the repair timed as
# no wire; the top's worst hold miss of b09a and its port register
# u_egress/u_req/out_valid (133.4 ps after the mean in b09c) sat behind one. Splitting the upper tree itself here moved the
# arrivals so far that hold repair ran out of buffers (RSZ-0060, a trial on
# the b07 top); the upper tree belongs to the clock-tree stage.
if {$first_round} {
set mixed {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[string match BUF* [[$inst getMaster] getName]]} { dict set mixed $inst [get_property $pin slew_max] }
}
set split_index 0
dict for {inst slew} $mixed {
    set registers {}
    set buffers 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend registers [list $x $y $iterm]
        } elseif {![dummy_load [$iterm getInst]]} {
            incr buffers
        }
    }
    if {$buffers == 0} continue
    set split_index [fresh_index $block eco_register_split_ eco_register_split_net_ $split_index]
    set copy [odb::dbInst_create $block [$inst getMaster] eco_register_split_$split_index]
    set net [odb::dbNet_create $block eco_register_split_net_$split_index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach member $registers {
        lassign $member x y iterm
        $iterm connect $net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "eco: [llength $registers] registers on the upper tree net of [$inst getName] at [format %.1f $slew] ps moved to eco_register_split_$split_index"
    incr split_index
}
}

# Late leaves. Sign-off holds every register on a port path within 5% of
# the period of the registers' mean clock arrival. In the b08 slice the
# leaf clkbuf_leaf_81_core_clk sat at the far end of an upper tree net with
# 13 loads and read 143 ps of input slew at SS, and the clock gates behind
# it clocked their registers up to 67.8 ps after the mean. Where
# QRE_ECO_LATE_LEAF_PS is set, each register clocked more than that after
# the mean at the slow corner on the extraction is traced up through clock
# gates to the first buffer whose input slew is over QRE_ECO_CLOCK_SLEW_PS;
# that buffer gets a driver of its own, a copy of its driver fed from the
# same net and placed halfway between the two.
if {$first_round && [env_var_exists_and_non_empty QRE_ECO_LATE_LEAF_PS]} {
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
}
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
set mean [expr {$sum / max([llength $arrivals], 1)}]
set late_leaves {}
set late_registers 0
foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival <= $mean + $::env(QRE_ECO_LATE_LEAF_PS)} continue
    incr late_registers
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]]
            continue
        }
        if {![string match BUF* $master]} break
        set input [get_pins -of_objects $cell -filter "lib_pin_name==A"]
        if {[get_property $input slew_max] > $clock_limit} {
            dict set late_leaves [sta::sta_to_db_inst $cell] [get_property $input slew_max]
            break
        }
        set net [get_nets -of_objects $input]
    }
}
puts "eco: $late_registers registers over [format %.1f [expr {$mean + $::env(QRE_ECO_LATE_LEAF_PS)}]] ps (mean [format %.1f $mean] ps), [dict size $late_leaves] buffers behind them with a slow input"
set late_index 0
dict for {inst slew} $late_leaves {
    set input_net [[$inst findITerm A] getNet]
    set parent ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        puts "eco: late leaf [$inst getName] has no buffer driver, left"
        continue
    }
    set late_index [fresh_index $block eco_late_leaf_ eco_late_leaf_net_ $late_index]
    set copy [odb::dbInst_create $block [$parent getMaster] eco_late_leaf_$late_index]
    set net [odb::dbNet_create $block eco_late_leaf_net_$late_index]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$parent findITerm A] getNet]
    [$copy findITerm Y] connect $net
    [$inst findITerm A] connect $net
    lassign [$parent getLocation] px py
    lassign [$inst getLocation] lx ly
    $copy setLocation [expr {($px + $lx) / 2}] [expr {($py + $ly) / 2}]
    $copy setPlacementStatus PLACED
    puts "eco: [$inst getName] ([format %.1f $slew] ps at its input) fed by eco_late_leaf_$late_index, a copy of [$parent getName]"
    incr late_index
}
}

# Constant nets of wide fan-out. The front end's global placement can merge
# the buffered copies of a constant into one tie cell: in the b06 slice one
# TIELOx1 drove 100 inputs over the replay queue's backing store and read
# 0.380 ns at FF in sign-off, and repair_design leaves tie nets alone. A tie
# cell with more than QRE_ECO_TIE_FANOUT loads keeps the first group of its
# loads, sorted along x; every further group gets a copy of the tie cell at
# the group's centre, which the legalization below places.
if {$first_round} {
set tie_limit $::env(QRE_ECO_TIE_FANOUT)
set tie_index 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        if {[llength $loads] <= $tie_limit || [llength [$net getBTerms]] > 0} continue
        set loads [lsort -integer -index 0 $loads]
        set groups 0
        for {set first $tie_limit} {$first < [llength $loads]} {incr first $tie_limit} {
            set group [lrange $loads $first [expr {$first + $tie_limit - 1}]]
            set tie_index [fresh_index $block eco_tie_split_ eco_tie_split_net_ $tie_index]
            set copy [odb::dbInst_create $block [$inst getMaster] eco_tie_split_$tie_index]
            set copy_net [odb::dbNet_create $block eco_tie_split_net_$tie_index]
            [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $copy_net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr tie_index
            incr groups
        }
        puts "eco: tie cell [$inst getName] drove [llength $loads] loads, $groups copies added"
    }
}
}

# Port registers near their mean clock arrival (flow/eco_port_clocks.tcl),
# in the round QRE_ECO_PORT_CLOCK_ROUND, ahead of the repair that mends the
# setup and hold that the moved clocks change.
if {$port_clock_round} {
    source [file join [file dirname [info script]] eco_port_clocks.tcl]
    eco_port_clock_balance $block $::env(QRE_PORT_CLOCK)
    slack_report "after the port clocks"
}

# A round after the first that finds setup and hold met, and no pin over
# its slew or capacitance limit, on the last extraction changes nothing
# (unless it feeds port registers): the c11 slice's second round left
# +25.0 ps and +2.5 ps with no marker, and its third, which added 13 cells
# for the 10 ps margin, kept one M2 spacing marker through more than 45
# iterations of its detailed route. The slew and capacitance counts are
# part of the rule since pass b12, whose slice met setup and hold after
# its first round with 51 pins of one u_response net over the 320 ps slew
# limit, which the skipped second round would have mended (as c11's did).
set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
set met_round [expr {$round > 1 && !$port_clock_round && [worst_slack -max] >= 0 && [worst_slack -min] >= 0
                     && $slew_over == 0 && $cap_over == 0 && $late_swaps == 0}]
if {$round > 1 && !$met_round && !$port_clock_round} {
    puts "eco: round $round repairs: $slew_over pins over the slew limit, $cap_over over the capacitance limit on the last extraction, $late_swaps clock leaves made stronger"
}
if {$met_round} {
    puts "eco: round $round changes nothing: setup and hold are met and no pin is over its slew or capacitance limit on the last extraction"
} else {
# slew and capacitance on the routed wires, then hold, setup without taking
# buffers out, and hold again for what the setup repair moved
repair_design -slew_margin $::env(QRE_ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -hold -hold_margin $::env(QRE_ECO_HOLD_MARGIN) -max_buffer_percent $::env(QRE_ECO_HOLD_BUFFER_PERCENT)
repair_timing -setup -setup_margin $::env(QRE_ECO_SETUP_MARGIN) -skip_buffer_removal \
    -max_buffer_percent 2 -repair_tns 100
repair_timing -hold -hold_margin $::env(QRE_ECO_HOLD_MARGIN) -max_buffer_percent $::env(QRE_ECO_HOLD_BUFFER_PERCENT)
slack_report "repaired, on the routed parasitics of the old nets"
}

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $added cells added, $resized resized, $moved moved"

if {$added + $resized + $moved > 0} {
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

    if {$full_route} {
        # every signal wire off; power and ground stay
        set removed 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
            $net clearGuides
        }
        puts "eco: $removed signal wires removed, the block is routed again in full"

        # pin access afresh for every instance, the new ones among them
        foreach inst [$block getInsts] { $inst setPinAccessIdx -1 }
        foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

        global_connect
        pin_access
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
            -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
        write_guides $::env(RESULTS_DIR)/route_eco.guide
    } else {
        # The nets that the repair changed lose their wires: new nets, nets
        # whose pins changed, and the nets of every cell that was added, moved
        # or given another outline. A twin of the same outline and pin shapes
        # (a threshold-voltage swap) leaves its nets' wires valid.
        proc footprint {master} {
            set shape [list [$master getWidth] [$master getHeight]]
            foreach mterm [$master getMTerms] {
                set boxes {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                lappend shape [list [$mterm getName] [lsort $boxes]]
            }
            return $shape
        }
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
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] master_name location
                if {$location eq [$inst getLocation]} {
                    if {$master_name eq [[$inst getMaster] getName]} continue
                    if {[footprint [[ord::get_db] findMaster $master_name]] eq [footprint [$inst getMaster]]} continue
                }
            }
            lappend changed_cells $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        set changed_nets [dict size $touched]

        # The neighbours of every changed cell lose their wires too, so
        # that the router can reach the new pins: on the b07 slice a second
        # round that kept them left a short between a new net and way 3's
        # SRAM on M4 for 17 iterations. The cells and macro pins within
        # QRE_ECO_RIPUP_UM of a changed cell give up the wires of their nets.
        # The clock network's nets are left out of this: the top's second
        # round of pass b09c took the wires of 3,854 nets around its 111
        # changed cells, and the leaf clknet_3_5__leaf_u_park_queue/write_clk
        # went from 61.2 ps (one round, b09a) to 65.4 ps at SS, the worst
        # clock pin of that sign-off (64.0 ps at TT against 60 ps). A clock
        # net keeps its wire unless the round changed its pins or cells.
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
                    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bucket_size}] [expr {([$box yMin] + [$box yMax]) / 2 / $bucket_size}]]
                    dict lappend buckets $key $net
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
            set x0 [expr {([$box xMin] - $reach) / $bucket_size}]
            set x1 [expr {([$box xMax] + $reach) / $bucket_size}]
            set y0 [expr {([$box yMin] - $reach) / $bucket_size}]
            set y1 [expr {([$box yMax] + $reach) / $bucket_size}]
            for {set x $x0} {$x <= $x1} {incr x} {
                for {set y $y0} {$y <= $y1} {incr y} {
                    if {![dict exists $buckets [list $x $y]]} continue
                    foreach net [dict get $buckets [list $x $y]] {
                        if {[dict exists $kept_clock_nets [$net getName]]} continue
                        dict set touched [$net getName] $net
                    }
                }
            }
        }

        # The nets of the markers that the last route left lose their wires
        # too (pass b07: the slice's full route in the first round ended
        # with one spacing marker between a write net of way 3 and the SRAM).
        set marker_nets 0
        set markers [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]
        if {[file exists $markers]} {
            set report [open $markers]
            foreach line [split [read $report] \n] {
                foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![dict exists $touched $name]} {
                        dict set touched $name $net
                        incr marker_nets
                    }
                }
            }
            close $report
        }
        puts "eco: $marker_nets nets of the last route's markers"

        # A data route takes the wires of every data net as well; the clock
        # network's nets (from each register, macro and block clock pin up
        # through buffers, inverters and clock gates to the port) keep theirs
        # unless the round changed them.
        set around [expr {[dict size $touched] - $changed_nets}]
        if {$data_route} {
            set clock_nets [clock_network_nets $block]
            set data_nets 0
            foreach net [$block getNets] {
                if {[$net getSigType] in {POWER GROUND}} continue
                set name [$net getName]
                if {[dict exists $clock_nets $name] || [dict exists $touched $name]} continue
                dict set touched $name $net
                incr data_nets
            }
            puts "eco: [dict size $clock_nets] clock nets, $data_nets more data nets routed again"
        }

        set removed 0
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr removed
            }
        }
        puts "eco: $changed_nets nets changed, $around more around the [llength $changed_cells] changed cells and the last route's markers, $removed wires removed, the other wires stand"

        # Pin access afresh for every instance: the detailed router's stored
        # access points predate the new cells, and on the b06 top an
        # incremental route with them stopped after an hour with DRT-1231
        # (no access point) on a register beside the new cells.
        foreach inst [$block getInsts] { $inst setPinAccessIdx -1 }
        foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

        global_connect
        pin_access
        global_route -end_incremental -allow_congestion
        write_guides $::env(RESULTS_DIR)/route_eco.guide

    }

    set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$arguments
    if {![design_is_routed]} {
        error "eco: design has unrouted nets"
    }
    set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
    set left [regexp -all {violation type} [read $report]]
    close $report
    puts "eco: $left markers left by the detailed route"
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    eco_extract after
    slack_report after
    report_check_types -max_slew -max_capacitance -violators
} else {
    puts "eco: nothing to change, the routed database stands"
}

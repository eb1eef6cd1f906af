# Reads one mode's constraints on a placed design and fails on a name that
# matches nothing, an unconstrained endpoint, an illegal macro or a supply
# pin off the grid.
source $::env(QRE_ROOT)/flow/lib.tcl

foreach lib $::env(QRE_CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(QRE_CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which shift mode does, and would leave every gated register untimed. This
# session therefore moves the gates' SE from scan_en onto their own enable
# before the constraints are read, so that the clock reaches the gated
# registers. The database is not written.
if {[regexp {shift} [file tail $::env(QRE_CHECK_SDC)]]} {
    set opened 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set enable [$inst findITerm SE]
            $enable disconnect
            $enable connect [[$inst findITerm ENA] getNet]
            incr opened
        }
    }
    puts "NOTE clock gates: SE of $opened gates moved from scan_en to their enable in this session"
}

# names that match nothing
# Every object query of the SDC is wrapped, so that an empty answer is
# counted instead of passing as a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::strict_COMMAND {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(QRE_CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict_$command ::$command
}
foreach query $unmatched {
    puts "  matches nothing: $query"
}
verdict [expr {[llength $unmatched] == 0}] "sdc names" "[llength $unmatched] queries match nothing in [file tail $::env(QRE_CHECK_SDC)]"

# The flow leaves the scan pins free and sign-off holds them, so the chains
# are timed here as in sign-off's mode.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(QRE_CHECK_DIR) check_setup_[file rootname [file tail $::env(QRE_CHECK_SDC)]].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set lines [split [string trim [read [set channel [open $report]]]] \n]
close $channel
foreach line [lrange $lines 0 9] {
    puts "  $line"
}
verdict [expr {[llength [lsearch -all -inline -not $lines {}]] == 0}] "constrained" \
    "check_setup reported [llength [lsearch -all -inline -not $lines {}]] lines ($report)"

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} { lappend problems "not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend problems "off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMax] > [$o xMin] && [$box xMin] < [$o xMax] && [$box yMax] > [$o yMin] && [$box yMin] < [$o yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems]} {
        incr illegal
        puts "  [$inst getName]: [join $problems {, }]"
    }
}
verdict [expr {$illegal == 0 && [llength $macros] > 0}] "macros" "$illegal of [llength $macros] illegal"

# supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
verdict [expr {$floating == 0}] "supply pins" "$floating supply pins off their net"
# The top has no supply pins: the bumps feed M9, so its grid is checked for
# connectivity alone and the bumps are the sources of the drop analysis.
foreach supply {VDD VSS} {
    set terminals {}
    if {[$block findBTerm $supply] eq "NULL"} {
        set terminals -dont_require_terminals
        puts "NOTE grid $supply: no supply pin, checked for connectivity without terminals"
    }
    # Cells of a global placement stand off their rows, so there the grid is
    # checked alone and the cells by their supply nets above.
    if {[info exists ::env(QRE_CHECK_GLOBAL)] && $::env(QRE_CHECK_GLOBAL) eq "1"} {
        lappend terminals -floorplanning
        puts "NOTE grid $supply: global placement, cells not yet on rows, grid shapes checked alone"
    }
    set failed [catch {check_power_grid -net $supply {*}$terminals} result]
    set ok [expr {!$failed && $result eq "1"}]
    verdict $ok "grid $supply" "check_power_grid: $result"
}

puts "check_constraints [file tail $::env(QRE_CHECK_SDC)]: $failures failed"
if {$failures} {
    exit 1
}

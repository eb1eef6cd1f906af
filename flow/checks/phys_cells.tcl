source $::env(QRE_ROOT)/flow/lib.tcl

set design $::env(QRE_CHECK_DESIGN)
source $::env(QRE_ROOT)/flow/$design/targets.tcl
read_db $::env(QRE_CHECK_DB)
puts "database $::env(QRE_CHECK_DB)"

set block [ord::get_db_block]
set failures 0
set clock_patterns $::env(QRE_CLOCK_CELLS)
set delay_patterns $::env(QRE_DELAY_CELLS)
if {![llength $clock_patterns] || ![llength $delay_patterns]} {
    error "no clock or delay cell patterns given"
}

proc verdict {ok name detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A register is any cell with a clock pin other than the clock cells, so
# flops and latches. Macros take the clock on a pin named clk or *_clk,
# because their abstracts mark no pin as a clock.
proc has_clock_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc is_macro_clock {mterm} {
    return [expr {[$mterm getSigType] eq "CLOCK" || [regexp -nocase {(^|_)clk$} [$mterm getName]]}]
}

proc pin_name {iterm} {
    set inst [$iterm getInst]
    return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# counted cells
# Logic, registers, ties, the clock tree and repair buffers count. Fill,
# decap, taps and macros do not.
set cells {}
set excluded [dict create fill 0 decap 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr excluded macro
    } elseif {[string match DECAP* $name]} {
        dict incr excluded decap
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr excluded tap
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILL* $name]} {
        dict incr excluded fill
    } elseif {[string match CORE* [$master getType]]} {
        lappend cells $inst
    } else {
        error "unexpected master type [$master getType] of $name"
    }
}
puts "cells counted [llength $cells]; left out: [join [lmap {kind count} $excluded {expr {"$count $kind"}}] {, }]"

# threshold voltage
set flavours [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    error "no threshold voltage in [llength $unknown] masters, first [lindex $unknown 0]"
}
set slvt_pct [expr {100.0 * [dict get $flavours SL] / max([llength $cells], 1)}]
puts "threshold voltage: [dict get $flavours R] RVT, [dict get $flavours L] LVT, [dict get $flavours SL] SLVT"
verdict [expr {[llength $cells] > 0 && $slvt_pct <= [dict get $targets slvt_pct]}] "slvt share" \
    [format "%d of %d cells, %.2f%%, at most %s%%" [dict get $flavours SL] [llength $cells] $slvt_pct [dict get $targets slvt_pct]]

# clock ports from the constraints
set sdc [open $::env(QRE_CHECK_SDC)]
set clock_ports {}
foreach line [split [read $sdc] "\n"] {
    if {![regexp {^\s*create_clock\s} $line]} continue
    if {![regexp {\[get_ports\s+\{?([\w\[\]]+?)\}?\]} $line -> port]} {
        error "clock source not read from: $line"
    }
    lappend clock_ports $port
}
close $sdc
if {![llength $clock_ports]} {
    error "no create_clock in $::env(QRE_CHECK_SDC)"
}

# clock network
# Walked from the clock ports and from every net marked CLOCK. Buffers,
# inverters and clock gates pass the clock on, register and macro clock pins
# end it, and any other driver or load is an offender.
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port not in the database"
    }
    lappend queue [$bterm getNet]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
set clock_nets [dict create]
set passing [dict create]
set sinks 0
set offenders {}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        set clock_cell [expr {![$master isBlock] && [matches_any [$master getName] $clock_patterns]}]
        if {[$iterm isOutputSignal]} {
            if {!$clock_cell} {
                lappend offenders "[$net getName] driven by [pin_name $iterm]"
            }
        } elseif {[$iterm isInputSignal]} {
            if {[$master isBlock]} {
                if {[is_macro_clock $mterm]} {
                    incr sinks
                } else {
                    lappend offenders "[$net getName] reaches macro data pin [pin_name $iterm]"
                }
            } elseif {$clock_cell} {
                if {[has_clock_pin $master] && [$mterm getSigType] ne "CLOCK"} {
                    lappend offenders "[$net getName] reaches clock gate enable [pin_name $iterm]"
                    continue
                }
                dict set passing [$inst getName] [$master getName]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[$mterm getSigType] eq "CLOCK"} {
                incr sinks
            } else {
                lappend offenders "[$net getName] reaches [pin_name $iterm]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            puts "NOTE clock net [$net getName] leaves at port [$bterm getName]"
        }
    }
}
set kinds [dict create]
dict for {name master} $passing {
    regexp {^([A-Z]+)} $master -> kind
    dict incr kinds $kind
}
puts "clock ports: $clock_ports"
puts "clock network: [dict size $clock_nets] nets, [dict size $passing] cells ([join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }]), $sinks clock pins"
foreach line [lrange $offenders 0 199] {
    puts "  $line"
}
if {[llength $offenders] > 200} {
    puts "  and [expr {[llength $offenders] - 200}] more"
}
verdict [expr {[llength $offenders] == 0 && $sinks > 0}] "clock cells" \
    "[llength $offenders] drivers or loads on clock nets other than buffers, inverters, clock gates and clock pins"

# delay cells
# Each must sit off the clock network and drive, through logic, a hold
# endpoint: a register data, scan or enable pin, a macro input or an output
# port.
set delays {}
foreach inst $cells {
    if {[matches_any [[$inst getMaster] getName] $delay_patterns]} {
        lappend delays $inst
    }
}
set misplaced 0
foreach inst $delays {
    set on_clock 0
    set start {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $clock_nets [$net getName]]} {
            set on_clock 1
        }
        if {[$iterm isOutputSignal]} {
            lappend start $net
        }
    }
    set endpoint ""
    set seen [dict create]
    set queue $start
    while {!$on_clock && $endpoint eq "" && [llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set endpoint "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [has_clock_pin $master]} {
                if {[$master isBlock] && [is_macro_clock [$iterm getMTerm]]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                set endpoint [pin_name $iterm]
                break
            }
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    set name "[$inst getName] ([[$inst getMaster] getName])"
    if {$on_clock} {
        puts "  $name on a clock net"
        incr misplaced
    } elseif {$endpoint eq ""} {
        puts "  $name reaches no register, macro or output port"
        incr misplaced
    } else {
        puts "  $name reaches $endpoint"
    }
}
verdict [expr {$misplaced == 0}] "delay cells" \
    "[llength $delays] delay cells ($delay_patterns), $misplaced on a clock net or without a hold endpoint"

puts "phys_cells $design: $failures failed"
if {$failures} {
    exit 1
}

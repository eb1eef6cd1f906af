set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# flop to scan flop, same drive and threshold voltage
# odb can't swap masters whose pins differ, so each flop is rebuilt under its
# own name with the same nets. Flops with an asynchronous reset (the reset
# synchronizers) have no scan twin and stay out of the chains.
set scan_map {}
foreach pair $::env(QRE_SCAN_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} continue
    if {![dict exists $scan_map $base]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_map $base]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan cell for $master"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

puts "scan: $replaced flops replaced by scan flops"
foreach name $kept {
    puts "scan: no scan twin, kept out of the chains: $name"
}

# The flow leaves scan_en free, so that the shift paths (QN to SI) are timed
# and their hold is repaired. Each sign-off mode holds it by case analysis.
# scan_en is constant in functional mode and sign-off times it at the shift
# period, so its own setup paths are not repaired here. test_mode keeps its
# functional value, since no shift path depends on it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

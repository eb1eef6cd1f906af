# Clock tree of the top with every slice copy expanded, at one corner: insertion
# delay, skew, clock slew and hold buffers per level. Run by make
# check-clock-tree under sta.
proc fail {message} {
    puts "FAIL clock_tree $::corner: $message"
    exit 1
}

set corner $::env(QRE_CLOCK_CORNER)
foreach name {QRE_CLOCK_TOP_V QRE_CLOCK_SLICE_V QRE_CLOCK_TOP_SPEF QRE_CLOCK_SLICE_SPEF QRE_CLOCK_SDC} {
    if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}

# limits
# On a path across a slice boundary the slice's tree is not shared with the
# top's, and 5% OCV on 200 ps is the 10 ps hold uncertainty.
set slice_insertion_limit 200.0
# 5% OCV on 350 ps of tree takes half of the 35 ps setup uncertainty
set block_insertion_limit 350.0
# above 5% of a level's cells, hold misses come from skew, not short paths
set hold_share_limit 5.0
# the sign-off clock slew limit, which holds at TT
set slew_limit 60.0
set slew_corner TT

# design
foreach lib $::env(QRE_CLOCK_LIBS) {
    if {![file readable $lib]} { fail "Liberty $lib is missing" }
    read_liberty $lib
}
read_verilog $::env(QRE_CLOCK_TOP_V)
read_verilog $::env(QRE_CLOCK_SLICE_V)
link_design qre_top

set slices {}
foreach cell [get_cells -hierarchical -filter "ref_name == qre_slice"] {
    lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} { fail "[llength $slices] qre_slice instances linked, 4 expected" }

proc region_of {name} {
    foreach slice $::slices {
        if {[string match $slice/* $name]} { return $slice }
    }
    return top
}

# parasitics, the slice's once per copy
read_spef $::env(QRE_CLOCK_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(QRE_CLOCK_SLICE_SPEF)
}
source [file join [file dirname [info script]] timing_lib.tcl]
lassign [unannotated_drivers] unannotated partial
puts "parasitics: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated"
foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
}
if {[llength $unannotated] || $partial} { fail "parasitics: [llength $unannotated] unannotated and $partial partly annotated drivers" }

# constraints
# Arrivals are taken without the constraints' OCV derates, as a tree builder
# reports them.
set ::clock_tree_built 1
read_sdc $::env(QRE_CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {![llength [get_clocks -quiet core_clk]]} { fail "no clock core_clk in $::env(QRE_CLOCK_SDC)" }

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]
}

# clock pins
# Flops are the registers. Clock gates and SRAMs are kept apart for slew and
# for the SRAM table. A clock pin without a finite rising arrival is counted
# as missing and fails the check.
set arrival {}
set register_pins {}
set slew_pins {}
set missing {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set instance [get_full_name $cell]
    set name [get_full_name $pin]
    set region [region_of $instance]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![finite $slew]} {
        lappend missing $name
        continue
    }
    dict lappend slew_pins $region [list $slew $name]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {"core_clk" ni $clocks} continue
    set late [get_property $pin arrival_max_rise]
    if {![finite $late]} {
        lappend missing $name
        continue
    }
    dict set arrival $instance $late
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    dict lappend register_pins $region [list $late $name]
}
if {![dict size $register_pins]} { fail "no register clock pin has a core_clk arrival" }
puts "clock pins: [dict size $arrival] on core_clk, [llength $missing] without a slew or rising arrival"
foreach name [lrange $missing 0 9] {
    puts "  no arrival $name"
}

# slice clock pins
# A slice's clock pin is a hierarchical pin, which carries no arrival, so it
# is taken at the output of the top's buffer that drives it. The short top
# wire from that buffer to the pin counts as part of the slice's tree.
set pin_arrival {}
foreach slice $slices {
    set driver {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $slice/core_clk]]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} { set driver $pin }
    }
    if {![llength $driver]} { fail "no driver of $slice/core_clk in the top" }
    set late [get_property $driver arrival_max_rise]
    if {![finite $late]} { fail "no clock arrival at [get_full_name $driver], the driver of $slice/core_clk" }
    dict set pin_arrival $slice [list $late [get_full_name $driver] [get_property $driver slew_max_rise]]
}

# insertion delay from core_clk
puts "\nclock tree $corner: insertion delay from core_clk (ps), skew is max - min"
puts [format "%-10s %9s %8s %8s %8s %8s  %s" region registers min mean max skew "latest register"]
set block {}
foreach region [concat top $slices] {
    if {![dict exists $register_pins $region]} { fail "no register of $region has a core_clk arrival" }
    set pins [lsort -real -index 0 [dict get $register_pins $region]]
    set values [lmap item $pins {lindex $item 0}]
    lappend block {*}$pins
    lassign [stats $values] low mean high skew
    puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f  %s" $region [llength $values] $low $mean $high $skew [lindex $pins end 1]]
}
set block [lsort -real -index 0 $block]
lassign [stats [lmap item $block {lindex $item 0}]] low mean high skew
puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f  %s" block [llength $block] $low $mean $high $skew [lindex $block end 1]]
set block_insertion [list $high [lindex $block end 1]]

# insertion delay inside each slice
puts "\nclock tree $corner: insertion delay inside each slice from its clock pin (ps)"
puts [format "%-10s %-24s %8s %8s %8s %8s %8s %8s" slice "clock pin driver" arrival slew min mean max skew]
set slice_insertion {0.0 none}
foreach slice $slices {
    lassign [dict get $pin_arrival $slice] start driver driver_slew
    set pins [lsort -real -index 0 [dict get $register_pins $slice]]
    lassign [stats [lmap item $pins {expr {[lindex $item 0] - $start}}]] low mean high skew
    puts [format "%-10s %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $slice $driver $start $driver_slew $low $mean $high $skew]
    if {$high > [lindex $slice_insertion 0]} { set slice_insertion [list $high [lindex $pins end 1]] }
}

# across the slice boundaries
# West: the top registers that launch into a slice's data inputs against the
# slice registers that capture them. East: the slice registers that launch
# its data outputs against the top registers that capture them. Offset is
# the slice side's mean less the top side's.
proc side {pins} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::arrival $instance]} { dict set found $instance [dict get $::arrival $instance] }
    }
    return [dict values $found]
}

puts "\nclock tree $corner: registers across the slice boundaries (ps)"
puts [format "%-10s %-5s %6s %6s %8s %8s %6s %8s %8s %8s %8s" slice side pins top top_min top_max slice slice_min slice_max spread offset]
set skipped {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
foreach slice $slices {
    foreach direction {input output} label {west east} {
        set pins {}
        foreach pin [get_pins $slice/* -filter "direction == $direction"] {
            set port [get_property $pin lib_pin_name]
            set data 1
            foreach pattern $skipped {
                if {[string match $pattern $port]} { set data 0 }
            }
            if {$data} { lappend pins $pin }
        }
        set starts [get_fanin -to $pins -startpoints_only -flat]
        set ends [get_fanout -from $pins -endpoints_only -flat]
        if {$direction eq "input"} {
            set top_values [side $starts]
            set slice_values [side $ends]
        } else {
            set top_values [side $ends]
            set slice_values [side $starts]
        }
        if {![llength $top_values] || ![llength $slice_values]} { fail "$slice $label: no registers on one side of [llength $pins] pins" }
        lassign [stats $top_values] top_low top_mean top_high
        lassign [stats $slice_values] slice_low slice_mean slice_high
        set spread [expr {max($top_high, $slice_high) - min($top_low, $slice_low)}]
        puts [format "%-10s %-5s %6d %6d %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f" $slice $label [llength $pins] \
            [llength $top_values] $top_low $top_high [llength $slice_values] $slice_low $slice_high $spread [expr {$slice_mean - $top_mean}]]
    }
}

# SRAM clock pins against their read registers
# Read registers are every register that rd_out reaches. Offset is their
# mean arrival less the SRAM's clock pin arrival.
puts "\nclock tree $corner: SRAM clock pins against their read registers (ps)"
puts [format "%-44s %-16s %8s %6s %9s %9s %9s %8s" sram macro clk_arr slew registers reg_min reg_max offset]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 18} { fail "[llength $srams] SRAMs linked, 18 expected" }
foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/clk]
    if {![dict exists $arrival $name]} { fail "no core_clk arrival at $name/clk" }
    set start [dict get $arrival $name]
    set values [side [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -flat]]
    if {![llength $values]} { fail "no read register of $name" }
    lassign [stats $values] low mean high
    puts [format "%-44s %-16s %8.1f %6.1f %9d %9.1f %9.1f %8.1f" $name [get_property $sram ref_name] $start \
        [get_property $clock_pin slew_max_rise] [llength $values] $low $high [expr {$mean - $start}]]
}

# clock slew
puts "\nclock tree $corner: clock slew at register, clock gate and SRAM clock pins (ps), limit $slew_limit ps at $slew_corner"
puts [format "%-10s %6s %8s %6s  %s" region pins max over "worst pin"]
set level_slew {qre_top {0.0 none 0 0} qre_slice {0.0 none 0 0}}
dict for {region items} $slew_pins {
    set items [lsort -real -index 0 $items]
    set over 0
    foreach item $items { if {[lindex $item 0] > $slew_limit} { incr over } }
    lassign [lindex $items end] high worst
    puts [format "%-10s %6d %8.1f %6d  %s" $region [llength $items] $high $over $worst]
    set level [expr {$region eq "top" ? "qre_top" : "qre_slice"}]
    lassign [dict get $level_slew $level] level_high level_worst level_over level_pins
    if {$high > $level_high} { set level_high $high; set level_worst $worst }
    dict set level_slew $level [list $level_high $level_worst [expr {$level_over + $over}] [expr {$level_pins + [llength $items]}]]
}

# hold buffers
# Hold repair names its buffers hold<n>, inside the module it buffers, so the
# last part of an instance name is matched. Every slice copy is counted and
# must agree.
set cells {}
set holds {}
set hold_refs {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
    set name [get_full_name $cell]
    set region [region_of $name]
    dict incr cells $region
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
        dict incr holds $region
        dict incr hold_refs [list $region $ref]
    }
}
puts "\nclock tree $corner: hold buffers (hold<n> instances) per level, limit $hold_share_limit% of the level's standard cells"
puts [format "%-10s %8s %8s %7s" region cells hold share]
set hold_share {}
foreach region [concat top $slices] {
    set count [expr {[dict exists $holds $region] ? [dict get $holds $region] : 0}]
    set share [expr {100.0 * $count / [dict get $cells $region]}]
    puts [format "%-10s %8d %8d %6.2f%%" $region [dict get $cells $region] $count $share]
    set level [expr {$region eq "top" ? "qre_top" : "qre_slice"}]
    dict set hold_share $level [list $count [dict get $cells $region] $share]
}
foreach region [list top [lindex $slices 0]] {
    set refs {}
    dict for {key count} $hold_refs {
        if {[lindex $key 0] eq $region} { lappend refs "[lindex $key 1] $count" }
    }
    puts "hold buffer cells in $region: [join $refs {, }]"
}
set copies [lsort -unique [lmap slice $slices {list [dict get $cells $slice] [expr {[dict exists $holds $slice] ? [dict get $holds $slice] : 0}]}]]
if {[llength $copies] != 1} { fail "the slice copies differ in cells or hold buffers: $copies" }

# verdict
# Insertion and hold limits apply at every corner, the slew limit at TT.
puts ""
foreach level {qre_slice qre_top} {
    set missed {}
    if {$level eq "qre_slice"} {
        lassign $slice_insertion high worst
        if {$high > $slice_insertion_limit} { lappend missed [format "insertion %.1f ps from the slice clock pin at %s, at most %.0f" $high $worst $slice_insertion_limit] }
    } else {
        lassign $block_insertion high worst
        if {$high > $block_insertion_limit} { lappend missed [format "insertion %.1f ps from core_clk at %s, at most %.0f" $high $worst $block_insertion_limit] }
    }
    lassign [dict get $hold_share $level] count total share
    if {$share > $hold_share_limit} { lappend missed [format "hold buffers %d of %d cells, %.2f%%, at most %.0f%%" $count $total $share $hold_share_limit] }
    lassign [dict get $level_slew $level] high worst over pins
    if {$corner eq $slew_corner && $high > $slew_limit} { lappend missed [format "clock slew %.1f ps at %s, %d of %d clock pins over %.0f ps" $high $worst $over $pins $slew_limit] }
    set regions [expr {$level eq "qre_top" ? "top" : $slices}]
    set absent {}
    foreach name $missing {
        if {[region_of $name] in $regions} { lappend absent $name }
    }
    if {[llength $absent]} { lappend missed "[llength $absent] clock pins without a slew or rising arrival, first [lindex $absent 0]" }
    if {[llength $missed]} {
        puts "FAIL clock_tree $level $corner: [join $missed {; }]"
    } else {
        puts "PASS clock_tree $level $corner"
    }
}
puts "clock_tree $corner: done"

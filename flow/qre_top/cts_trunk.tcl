# The top's clock trunk (design review P3), built before the tree builder.
# From the core_clk pin at the middle of the west edge, a buffer at the pin
# drives the trunk east through the middle channel to a repeater at the
# die's centre line, which drives two branches of equal length: one back to
# the middle of the west strip and one on to the middle of the east strip.
# Each branch ends in a buffer whose net is a tap: every ungated sink of
# core_clk (register and clock-gate clock pins) moves to the tap of its
# side (west of the centre line or east of it), and the tree builder then
# builds one tree under each tap, and one under each gated net, and none
# above them (clock_tree_synthesis -clk_nets). The slices' pins are fed
# afterwards from the tree (flow/cts_balance.tcl), as before.
#
# A probe, off by default (QRE_TRUNK unset): tried once on the b08 placement
# in pass b10, it put the top's registers later and wider than the stock tree
# (runs/backend_b10.rst), since the tree builder then builds each gated net's
# tree on its own and the gated branches hang one gate and one tree below
# the taps, unbalanced against the ungated registers. With
# QRE_TRUNK_CLK_NETS = 0 the tree builder is given no net list; it then
# builds from the port through the trunk, balances the gated branches with
# delay buffers, and the registers came at a mean of 685.6 ps (510.8 to
# 831.0).
#
# Sourced by flow/qre_top/cts_pre.tcl when QRE_TRUNK is 1, after the SRAMs
# and slices' clock pins are taken off. Settings: QRE_TRUNK_BUFFER (master
# of the trunk's buffers), QRE_TRUNK_CHANNEL_Y (the middle channel's centre
# in um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(QRE_TRUNK_BUFFER)]
if {$master eq "NULL"} { error "trunk: no master $::env(QRE_TRUNK_BUFFER)" }

set port [$block findBTerm core_clk]
set root [$port getNet]
set core [$block getCoreArea]
set channel_y [expr {int($::env(QRE_TRUNK_CHANNEL_Y) * $dbu)}]
set x_min [$core xMin]
set x_max [$core xMax]
set centre_x [expr {($x_min + $x_max) / 2}]

# the west and east strips' middles: halfway between the core's edge and
# the slices' column
set column_x_min $x_max
set column_x_max $x_min
foreach inst [$block getInsts] {
    if {![string match qre_slice* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set column_x_min [expr {min($column_x_min, [$box xMin])}]
    set column_x_max [expr {max($column_x_max, [$box xMax])}]
}
set west_x [expr {($x_min + $column_x_min) / 2}]
set east_x [expr {($column_x_max + $x_max) / 2}]

proc trunk_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# the sinks on the port's net, before the trunk takes it
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

set pin_box [$port getBBox]
set trunk0 [trunk_buffer $block $master qre_trunk_pin [expr {[$pin_box xMax] + 2 * $dbu}] $channel_y $root]
set trunk1 [trunk_buffer $block $master qre_trunk_centre $centre_x $channel_y $trunk0]
set tap_west [trunk_buffer $block $master qre_trunk_west $west_x $channel_y $trunk1]
set tap_east [trunk_buffer $block $master qre_trunk_east $east_x $channel_y $trunk1]

set west 0
set east 0
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $centre_x} {
        $iterm connect $tap_west
        incr west
    } else {
        $iterm connect $tap_east
        incr east
    }
}
puts [format "trunk: pin buffer at (%.1f, %.1f), centre repeater at x = %.1f um, taps at x = %.1f and %.1f um; %d sinks west, %d east" \
    [expr {([$pin_box xMax] + 2 * $dbu) / double($dbu)}] [expr {$channel_y / double($dbu)}] [expr {$centre_x / double($dbu)}] \
    [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}] $west $east]

# the nets that the tree builder builds trees under: the two taps, every
# clock gate's output net, and reg_clk's port net
set tree_nets [list [$tap_west getName] [$tap_east getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm GCLK]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend tree_nets [[$out getNet] getName] }
}
set reg_port [$block findBTerm reg_clk]
if {$reg_port ne "NULL" && [$reg_port getNet] ne "NULL"} { lappend tree_nets [[$reg_port getNet] getName] }
puts "trunk: the tree builder builds under [llength $tree_nets] nets"
# one string of names: the tree builder splits it at spaces and finds each
# name as the database spells it
if {![info exists ::env(QRE_TRUNK_CLK_NETS)] || $::env(QRE_TRUNK_CLK_NETS)} {
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
}

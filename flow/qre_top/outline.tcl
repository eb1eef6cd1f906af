# The outline follows the slice: four slices stacked in the centre column
# with a channel below, between and above them, and the die 1 wide by 1.5
# tall. Channels sit on the 48 nm M4 grid, so the slices' pins meet tracks.
set slice [[ord::get_db] findMaster qre_slice]
if {$slice eq "NULL"} {
    error "outline: no qre_slice master; build the slice's views first"
}
source $::env(QRE_ROOT)/flow/lib.tcl
set slice_height [dbu_to_um [$slice getHeight]]
set channel $::env(QRE_CHANNEL)
set die_height [expr {4 * $slice_height + 5 * $channel}]
set die_width [expr {ceil($die_height * $::env(QRE_ASPECT) / 0.432) * 0.432}]
set margin 1.08
set core_top [expr {$margin + floor(($die_height - 2 * $margin) / 0.27) * 0.27}]
set core_right [expr {$margin + floor(($die_width - 2 * $margin) / 0.054) * 0.054}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), slice height $slice_height"

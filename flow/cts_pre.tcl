# SRAM clock pins off the tree
# The tree builder would put the ways on a macro tree of their own, clocked
# well before the flops that read them. Their clock pins are taken off here
# and hung on the nearest register leaf once the tree is built (flow/cts.tcl).
set ::qre_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match qre_slice* [$master getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::qre_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    puts "cts: [$inst getName]/clk taken off [[$iterm getNet] getName]"
    $iterm disconnect
}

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

# hardened blocks off the tree as well
# On the tree, the blocks' insertion delay from their Liberty views made the
# tree builder put a delay chain in front of every gated branch. Taken off,
# the gated branches are balanced against one another alone, and each
# block's pin is fed afterwards (flow/cts_balance.tcl).
if {[info exists ::env(QRE_BALANCE_BLOCKS)] && $::env(QRE_BALANCE_DETACH)} {
    set ::qre_block_clocks {}
    foreach name $::env(QRE_BALANCE_BLOCKS) {
        set iterm [[[ord::get_db_block] findInst $name] findITerm $::env(QRE_BALANCE_CLOCK)]
        lappend ::qre_block_clocks [list $name [[$iterm getNet] getName]]
        puts "cts: $name/$::env(QRE_BALANCE_CLOCK) taken off [[$iterm getNet] getName]"
        $iterm disconnect
    }
}

if {[info exists ::env(QRE_GATE_GROUP)]} {
    source $::env(QRE_ROOT)/flow/cts_gate_split.tcl
}

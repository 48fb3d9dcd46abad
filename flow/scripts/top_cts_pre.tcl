# SRAM clock pins off the tree

# Take every SRAM clock pin off its net before the tree is built, so that the tree builder does not balance the
# SRAMs as sinks of their own; the hook after the tree hangs them back on it, ahead of the registers.
set block [ord::get_db_block]
set ::top_sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "wre_tile"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::top_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clocks: [llength $::top_sram_clock_pins] clock pins taken off their nets before the tree"

# The top's clock gates and its clock muxes stay where placement put them. Each mux drives several gates, so
# moving it beside one of them, as the tile does with its single root gate, would stretch the others' trunks.

# Top's root clock buffers and timing repair behind the tree

# Make the first buffer behind each listed clock port small. The port's wire runs about 80 um past the north tile
# row, whose channels hold no rows, and a large root buffer at its end left the port's driver 66.5 ps of slew at
# SS against the 60 ps limit (run R13e); BUFx4 gives 57.4 ps. Only the root changes, so the tree stays balanced.
foreach port $::env(TOP_SMALL_ROOT_PORTS) {
    set net [[ord::get_db_block] findNet $port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            replace_cell [$inst getName] $::env(TOP_SMALL_ROOT_BUFFER)
            puts "Top root buffer: [$inst getName] behind $port is now $::env(TOP_SMALL_ROOT_BUFFER)"
        }
    }
}

# The tree's root buffers beside their ports
# The tree builder put the root buffer behind scan_clk_g4 7 um aside from the end of the port's channel, and the
# port's net, with its jogs to it, read 11.7 fF and 60.7 ps of slew at the buffer at SS (run R21d), where clk's,
# 5 um aside, read 9.5 fF and 52 ps. Each cell that a clock port now drives goes to the row place nearest the port,
# as before the tree.
source $::env(FLOW_SCRIPTS)/top_cts_root.tcl

# Delay padding of small buffers
source $::env(FLOW_SCRIPTS)/top_cts_padding.tcl

# Clock gates in the super-low threshold
# A gate sits at the head of its branch and sees an earlier clock than the registers, whose mean arrival the port
# budgets follow. Behind the root gate, ld_valid reached the load unit's beat gate 11.3 ps late at SS (run R19);
# TOP_CLOCK_GATE_CELL has 24 ps less setup on its enable than the regular-threshold gate of the RTL.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $::env(TOP_CLOCK_GATE_CELL)} {
        replace_cell [$inst getName] $::env(TOP_CLOCK_GATE_CELL)
        incr swapped
    }
}
puts "Top clock gates: $swapped now $::env(TOP_CLOCK_GATE_CELL)"

# Tiles' clock pins against the top's registers, on the built tree and before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/top_cts_slew.tcl
source $::env(FLOW_SCRIPTS)/top_tile_clock.tcl

# Timing repair with the level's hold padding, the ports' buffers and inverters held through it
source $::env(PROJECT_ROOT)/tools/hold_padding.tcl
set ::env(PORT_CELLS) hold
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
set ::env(PORT_CELLS) release
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl

# Global routing set-up of the top

source $::env(FLOW_SCRIPTS)/grt_setup.tcl

# Clock port nets
# Each clock port's net runs about 80 um down the channel of the north tile row, which holds no rows, to its
# first cell, driven by the port's driver alone. At the minimum rule the AHB clock mux's input read 60.3 ps of slew
# at SS (run R16). The slew follows the net's capacitance: five times the width doubled it and gave 86.4 ps (run
# R18), so these nets keep the minimum width at three times the spacing, which cuts their coupling. On M6 and M7,
# where the long run lies, they get five times the spacing: in run R51a hresetn's wire ran beside clk's at three
# times, coupled 2.8 of its 11.9 fF and took the slew at the root buffer's input to 61.1 ps.
create_ndr -name clock_port -spacing {M4:M5 *3 M6:M7 *5}
foreach port $::env(TOP_CLOCK_PORTS) {
    assign_ndr -ndr clock_port -net $port
}
puts "Top routing: clock port nets $::env(TOP_CLOCK_PORTS) at three times the spacing"

# Clock paths of the stage's repair, scaled to extraction of the routed top
set ::env(TOP_GRT_CLOCK_SCALE) $::env(TOP_GRT_CLOCK_FACTOR)
source $::env(FLOW_SCRIPTS)/top_grt_clock.tcl

# Hold repair of the stage with the level's hold padding
source $::env(PROJECT_ROOT)/tools/hold_padding.tcl

# The ports' buffers and inverters, held through the stage's repair; the hook after global routing releases them.
set ::env(PORT_CELLS) hold
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl

# After global routing: the SDC's own derates on clock paths again, and the ports' cells released, before the stage
# writes its database and SDC
set ::env(TOP_GRT_CLOCK_SCALE) restore
source $::env(FLOW_SCRIPTS)/top_grt_clock.tcl
set ::env(PORT_CELLS) release
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl

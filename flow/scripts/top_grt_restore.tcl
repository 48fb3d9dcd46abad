# After global routing: the SDC's own derates on clock paths again, before the stage writes its SDC
set ::env(TOP_GRT_CLOCK_SCALE) restore
source $::env(FLOW_SCRIPTS)/top_grt_clock.tcl

# Timing repair after placement

# Repair setup on placement estimates, with ideal clocks, and legalize again.
# The ports' buffers and inverters are put back where global placement took them away, and held through the repair,
# which in run R38 took ld_valid's input buffer away and put a gate of the load unit straight on the port.
set ::env(PORT_CELLS) restore
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl
estimate_parasitics -placement
set ::env(PORT_CELLS) hold
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl
repair_timing -setup -repair_tns 100
set ::env(PORT_CELLS) release
source $::env(FLOW_SCRIPTS)/top_port_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the slack and the threshold-voltage mix that the stage hands on.
foreach corner $::env(CORNERS) {
    puts [format "Placement repair: %s worst setup slack %.1f ps, total negative %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr counts $flavor
    }
}
puts "Placement repair: cells by threshold voltage [dict get $counts]"

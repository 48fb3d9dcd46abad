# Repair on the routed level, with the router's own repair and marker commands

# Load both corners and the routed database.
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Read the flow SDC with port budgets that follow the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair setup, hold and limits on extracted parasitics, routing each round, then mend the router's markers.
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
source $::env(PROJECT_ROOT)/tools/hold_padding.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args $extraction -hold_args [hold_padding_args]
set markers [finish_route]
extract_parasitics {*}$extraction

# Report what the stage hands on.
foreach corner {slow fast} {
    puts [format "Routed repair: %s worst setup slack %.1f ps, total negative %.1f ps; worst hold slack %.1f ps" \
        $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}
puts "Routed repair: $markers router markers left"
write_db $::env(ODB_OUT)

# Top pins by edge

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Names of the ports that match the patterns.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        error "top pins: no port matches $patterns"
    }
    return $names
}

# Gaps of the north tile row, west to east: the row ends and the channels between the tiles.
# A margin of 1 um keeps the pins clear of the tiles' edges.
set north_tiles {}
set spine_top [$die yMax]
set spine_bottom [$die yMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "wre_tile"} {
        if {[$box yMin] > $middle_y} {
            lappend north_tiles [list [$box xMin] [$box xMax]]
        }
    } elseif {[$box yMin] > $middle_y} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set north_tiles [lsort -integer -index 0 $north_tiles]
if {[llength $north_tiles] != 4} {
    error "top pins: [llength $north_tiles] tiles in the north row, not 4"
}
set edges [concat [$die xMin] {*}$north_tiles [$die xMax]]
set margin $microns
set gaps {}
foreach {west east} $edges {
    lappend gaps [format "%.3f-%.3f" [expr {($west + $margin) / $microns}] [expr {($east - $margin) / $microns}]]
}
lassign $gaps west_end channel_01 channel_12 channel_23 east_end
set spine [format "%.3f-%.3f" [expr {($spine_bottom + $margin) / $microns}] [expr {($spine_top - $margin) / $microns}]]

# Streams at the ends of the spine
set_io_pin_constraint -region left:$spine -pin_names [port_names {ld_*}]
set_io_pin_constraint -region right:$spine -pin_names [port_names {wf_*}]

# Clocks, resets, test controls, AHB-Lite and the top's own chains above the channels, next to the spine's middle
set_io_pin_constraint -region top:$channel_01 -pin_names [port_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite
    ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready}]

# Put the clock ports at the west end of their channel, above the end of the row where their first cells stand.
# Their wires run about 80 um down the channel, and with clk 8 um further east the wire's jog took the port's slew
# at its root buffer to 60.0 ps at SS (run R47a).
lassign [split $channel_12 -] channel_west channel_east
set clock_end [expr {$channel_west + 2.0}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $channel_west $clock_end] \
    -pin_names [port_names {clk hclk scan_clk_g4}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $clock_end $channel_east] -pin_names [port_names {rst_n
    hresetn test_mode scan_en ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq scan_in[32] scan_in[33] scan_in[34]
    scan_in[35] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_io_pin_constraint -region top:$channel_23 -pin_names [port_names {ahb_hwdata*}]

# Chains of the tile pairs above the row ends: tiles 0, 1, 4 and 5 to the west, tiles 2, 3, 6 and 7 to the east
foreach {end groups} [list $west_end {0 2} $east_end {1 3}] {
    set patterns {}
    foreach group $groups {
        lappend patterns scan_clk_g$group
        for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
            lappend patterns scan_in\[$chain\] scan_out\[$chain\]
        }
    }
    set_io_pin_constraint -region top:$end -pin_names [port_names $patterns]
}

puts "Top pins: streams on the spine's ends ($spine um), control and test above the gaps of the north tile row\
    ([join $gaps {, }] um)"

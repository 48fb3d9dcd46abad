# Top's clock port cells beside their ports

# Each clock port of the top lies in the channel of the north tile row, which holds no rows, and its net runs from
# there to its first cells. Placed by wire length alone, the AHB clock mux stood 11 um aside from the end of that
# channel and its input read 63.9 ps of slew at SS (run R19). Each cell that a clock port drives directly goes to the
# row place nearest to the port before the tree is built, and again after it, when that cell is the tree's root
# buffer (top_cts_repair.tcl).
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
foreach port $::env(TOP_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "top clock root: no port $port"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set width [[$inst getMaster] getWidth]

        # The row place nearest to the port
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] - [$box xMin] < $width} continue
            set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x [$box yMin]]
            }
        }
        if {$best eq ""} {
            error "top clock root: no row for [$inst getName]"
        }
        lassign $best distance x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "Top clock root: %s behind port %s at (%.2f, %.2f), %.1f um from it" [$inst getName] $port \
            [expr {$x / $microns}] [expr {$y / $microns}] [expr {$distance / $microns}]]
        incr moved
    }
}
if {$moved == 0} {
    error "top clock root: no cell behind a clock port"
}

# Put the tree's first buffer behind each clock mux beside the mux.
# In run R34 the tree builder put the core clock mux's first buffer 58 um away, and the mux's output read 64.6 ps of
# slew at SS. Before the tree the muxes drive no tree buffer, so this does nothing then.
foreach inst [$block getInsts] {
    if {![string match *_clock_mux.u_cell [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf* [$load getName]]} continue
        lassign [$inst getLocation] x y
        $load setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $load setOrient [$inst getOrient]
        $load setPlacementStatus PLACED
        puts [format "Top clock root: %s beside clock mux %s at (%.2f, %.2f)" [$load getName] [$inst getName] \
            [expr {$x / $microns}] [expr {$y / $microns}]]
    }
}
detailed_placement
check_placement

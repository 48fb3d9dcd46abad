# Load unit's beat gate at the west end of the spine

# The gate's enable comes from ld_valid on the west edge within the cycle that it gates, and the gate sees the clock
# about 230 ps before its 257 registers do. Placed by wire length alone, it went 190 um east with the load control,
# and its enable missed by 32 ps at SS (run R42). The registers' centroid lay 50 to 54 um from the west edge in runs
# R40 and R42, so the gate is fixed there before placement, which draws the enable's logic west with it.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set gate [$block findInst $::env(TOP_BEAT_GATE)]
if {$gate eq "NULL"} {
    error "top beat gate: no instance $::env(TOP_BEAT_GATE)"
}

# Middle of the spine, between the memory rows
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_top [$die yMax]
set spine_bottom [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::env(TOP_TILE_MASTER)} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle_y} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
set target_x [expr {[[$block getCoreArea] xMin] + round($::env(TOP_BEAT_GATE_X) * $microns)}]
set target_y [expr {($spine_bottom + $spine_top) / 2}]

# Take the first free sites east of the target in the row nearest to it.
set width [[$gate getMaster] getWidth]
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_x < [$box xMin] || $target_x + $width > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row]
    }
}
if {$best eq ""} {
    error "top beat gate: no row at the target"
}
set row [lindex $best 1]
set row_box [$row getBBox]
set site [[$row getSite] getWidth]
set y [$row_box yMin]
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site) * $site}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y + [$row_box dy] && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site - 1) / $site) * $site}]
    }
}
$gate setOrient [$row getOrient]
$gate setLocation $x $y
$gate setPlacementStatus FIRM
puts [format "Top beat gate: %s fixed at (%.3f, %.3f) um, spine %.3f to %.3f um" [$gate getName] \
    [expr {$x / $microns}] [expr {$y / $microns}] [expr {$spine_bottom / $microns}] [expr {$spine_top / $microns}]]

source $::env(FLOW_SCRIPTS)/spare_cells.tcl

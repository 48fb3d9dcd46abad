# Top outline from its content

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# Bar the cells that synthesis was barred from, before the floorplan's timing repair picks any.
set_dont_use $::env(DONT_USE_CELLS)

# Content
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Sum the content: macros at their outline, flip-flops at the area of their scan twins.
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
        incr macros
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "" && ![scan_excluded $inst]} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
}

# Take a square core on a step that both the rows and the sites divide, so that it stays square.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set step [expr {$site_width * $row_height / [gcd $site_width $row_height] / $microns}]
# Size the core for the cells and taps that the last routed top measured, since the layout's buffers, resizing and
# clock tree more than double the synthesized cells.
set content [expr {$::env(TOP_ROUTED_CELL_AREA) + $macro_area}]
set side [expr {ceil(sqrt($content * 100.0 / $::env(TARGET_UTILIZATION)) / $step) * $step}]
set margin [expr {ceil($::env(CORE_MARGIN) / $step) * $step}]

set die [expr {$side + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Top outline: %.1f um2 of routed cells and taps (%.1f um2 synthesized) and %.1f um2 in %d macros at %s%% give a core of %.3f um and a die of %.3f um a side" \
    $::env(TOP_ROUTED_CELL_AREA) $cell_area $macro_area $macros $::env(TARGET_UTILIZATION) $side $die]

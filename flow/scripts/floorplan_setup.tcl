# Floorplan set-up: barred cells and core size

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

# Bar the cells that synthesis was barred from, before the floorplan's timing repair picks any.
set_dont_use $::env(DONT_USE_CELLS)

# Core size from the netlist
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Sum the cell area, each flip-flop at the area of its scan twin.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "" && ![scan_excluded $inst]} {
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($microns * $microns)}]
}

# Size the core for the target utilization and aspect ratio, on whole rows and sites.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / $microns}]
set row_height [expr {[$site getHeight] / $microns}]
# Allow for the buffers, resizing and clock tree that the layout adds to the netlist.
set core_area [expr {$cell_area * $::env(CORE_AREA_GROWTH) * 100.0 / $::env(TARGET_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect / $row_height) * $row_height}]
set margin [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Core size: %.1f um2 of cells (%d flip-flops as scan cells), grown by %s, at %s%% gives a core of %.3f x %.3f um" \
    $cell_area $flops $::env(CORE_AREA_GROWTH) $::env(TARGET_UTILIZATION) $width $height]

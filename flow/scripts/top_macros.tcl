# Top macro placement in bands

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Find the tiles, instruction banks and vector banks by master, and their tile by name.
set tiles {}
set instruction_banks {}
set vector_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "wre_tile"} {
        if {![regexp {^u_tile([0-7])$} $name -> tile]} {
            error "top macros: no tile number in $name"
        }
        dict set tiles $tile $inst
    } elseif {$master eq "fakeram7_256x256"} {
        if {![regexp {^u_imem([0-7])[./]} $name -> tile]} {
            error "top macros: no instruction bank number in $name"
        }
        dict set instruction_banks $tile $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {![regexp {u_bank([0-9]+)[./]} $name -> bank]} {
            error "top macros: no vector bank number in $name"
        }
        dict set vector_banks $bank $inst
    }
}
if {[dict size $tiles] != 8 || [dict size $instruction_banks] != 8 || [dict size $vector_banks] != 32} {
    error "top macros: found [dict size $tiles] tiles, [dict size $instruction_banks] instruction banks and\
        [dict size $vector_banks] vector banks, not 8, 8 and 32"
}

# Sizes in microns
proc size_of {inst microns} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]
}
lassign [size_of [dict get $tiles 0] $microns] tile_width tile_height
lassign [size_of [dict get $instruction_banks 0] $microns] imem_width imem_height
lassign [size_of [dict get $vector_banks 0] $microns] vmem_width vmem_height

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $microns}]
set core_y [expr {[$core yMin] / $microns}]
set core_width [expr {[$core dx] / $microns}]
set core_height [expr {[$core dy] / $microns}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $microns}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $microns}]

# Round a core-relative distance down or up to whole sites or rows.
proc on_sites {length site_width} {
    expr {floor($length / $site_width + 1e-6) * $site_width}
}
proc up_to_sites {length site_width} {
    expr {ceil($length / $site_width - 1e-6) * $site_width}
}

# Columns: a tile above its instruction bank and its four vector banks, which stand in two stacks of two. The
# instruction bank and the first stack stand back to back, 10 sites apart so that place_macro can put their pins
# on the tracks; the gap between the stacks takes the wires to the first stack's pins. Four banks side by side
# left gaps of 1.5 um, and the router could not reach the pins in them. The column is as wide as the tile, or
# as the memories with a gap of 10 um where they are wider.
set back_gap [expr {10 * $site_width}]
set memory_width [expr {$imem_width + $back_gap + 2 * $vmem_width}]
set column_width [expr {max($tile_width, $memory_width + 10.0)}]
set vmem_gap [on_sites [expr {$column_width - $memory_width}] $site_width]
set channel $::env(TOP_TILE_CHANNEL)
set row_end [on_sites [expr {($core_width - 4 * $column_width - 3 * $channel) / 2}] $site_width]
# Keep the columns at the phase that routed clean (run R8) within 10.8 um, the common period of the sites, the
# tracks and the 5.4 um straps. At other phases the router left thousands of spacing markers on M4 at the vector
# banks' pins, in the columns whose pin edges fell near a strap pair.
set column_period 10.8
set column_phase 8.154
set row_end [expr {$row_end - fmod($row_end - $column_phase + 100 * $column_period, $column_period)}]
if {$row_end < $channel} {
    error "top macros: a core of $core_width um leaves row ends of $row_end um beside four columns of $column_width um"
}

# Bands from north to south: tile row, memory row, spine, memory row, tile row.
# The memories sit against the spine, and a strip of two rows separates them from the tiles.
set strip [expr {2 * $row_height}]
set north_tile_y [on_sites [expr {$core_height - $tile_height}] $row_height]
set north_memory_y [on_sites [expr {$north_tile_y - $strip - $imem_height}] $row_height]
set south_tile_y 0.0
set south_memory_top [up_to_sites [expr {$tile_height + $strip + $imem_height}] $row_height]
set spine [expr {$north_memory_y - $south_memory_top}]
if {$spine < 30} {
    error "top macros: a core of $core_height um leaves a spine of $spine um"
}

# Place one macro near a core-relative position, with its pins on the tracks, and fix it.
proc place_fixed {inst x y orientation core_x core_y} {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Each column holds its instruction bank to the west and its vector banks to the east. The SRAMs' pins, on
# their left edge, face the channel or row end west of the instruction bank and the gaps east of each vector
# bank; the tiles' pins face the spine. The south row mirrors the north row.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$row_end + $column * ($column_width + $channel)}]
    set tile_x [on_sites [expr {$x + ($column_width - $tile_width) / 2}] $site_width]
    set vmem_x [expr {$x + $imem_width + $back_gap}]
    # Each stack grows away from the spine, its banks two rows apart.
    set stack_step [expr {$vmem_height + $strip}]
    foreach {tile y tile_orientation imem_y imem_orientation vmem_y vmem_step vmem_orientation} [list \
        $column $north_tile_y R0 $north_memory_y R0 $north_memory_y $stack_step MY \
        [expr {$column + 4}] $south_tile_y MX [expr {$south_memory_top - $imem_height}] MX \
        [expr {$south_memory_top - $vmem_height}] [expr {-$stack_step}] R180] {
        place_fixed [dict get $tiles $tile] $tile_x $y $tile_orientation $core_x $core_y
        place_fixed [dict get $instruction_banks $tile] $x [on_sites $imem_y $row_height] $imem_orientation \
            $core_x $core_y
        for {set home 0} {$home < 4} {incr home} {
            set stack [expr {$home / 2}]
            place_fixed [dict get $vector_banks [expr {4 * $tile + $home}]] \
                [up_to_sites [expr {$vmem_x + $stack * ($vmem_width + $vmem_gap)}] $site_width] \
                [on_sites [expr {$vmem_y + ($home % 2) * $vmem_step}] $row_height] $vmem_orientation $core_x $core_y
        }
    }
}

# Halos: a soft keep-out round each macro, as wide as the flow's halo setting, which admits only buffers
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $microns)}] \
        [expr {[$box yMin] - round($halo_y * $microns)}] [expr {[$box xMax] + round($halo_x * $microns)}] \
        [expr {[$box yMax] + round($halo_y * $microns)}]]
    $halo setSoft
}

# Keep the channels between the columns free of cells beside the memory and tile rows, for the wires to the
# instruction banks' pins that face them.
proc micron_box {block x0 y0 x1 y1 microns} {
    odb::dbBlockage_create $block [expr {round($x0 * $microns)}] [expr {round($y0 * $microns)}] \
        [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}]
}
for {set column 0} {$column < 3} {incr column} {
    set west [expr {$core_x + $row_end + $column * ($column_width + $channel) + $column_width}]
    set east [expr {$west + $channel}]
    micron_box $block $west $core_y $east [expr {$core_y + $south_memory_top}] $microns
    micron_box $block $west [expr {$core_y + $north_memory_y}] $east [expr {$core_y + $core_height}] $microns
}

# Keep the strips between the tiles and the memory rows free of cells too. Each tile's 500 pins face its strip,
# and cells there left the router more wires than tracks at the tiles' edges.
for {set column 0} {$column < 4} {incr column} {
    set west [expr {$core_x + $row_end + $column * ($column_width + $channel)}]
    set east [expr {$west + $column_width}]
    micron_box $block $west [expr {$core_y + $tile_height}] $east [expr {$core_y + $south_memory_top - $imem_height}] \
        $microns
    micron_box $block $west [expr {$core_y + $north_memory_y + $imem_height}] $east [expr {$core_y + $north_tile_y}] \
        $microns
}

# Fence the load data isolation cells of each tile in a strip of the spine below its memory column, just outside
# the memories' halo. The placer would otherwise pull each cell towards the bank pins that it drives, and the bus
# would switch on every beat up into all eight memory columns.
set isolation_rows $::env(TOP_ISOLATION_ROWS)
set isolation_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^g_load_isolate\\?\[([0-7])\\?\]\.} [$inst getName] -> tile]} {
        dict lappend isolation_cells $tile $inst
    }
}
if {[dict size $isolation_cells] != 8} {
    error "top macros: load data isolation cells found for [dict size $isolation_cells] tiles, not 8"
}
for {set tile 0} {$tile < 8} {incr tile} {
    set column [expr {$tile % 4}]
    set west [expr {$core_x + $row_end + $column * ($column_width + $channel)}]
    set east [expr {$west + $column_width}]
    if {$tile < 4} {
        set top [on_sites [expr {$north_memory_y - $halo_y}] $row_height]
        set bottom [expr {$top - $isolation_rows * $row_height}]
    } else {
        set bottom [up_to_sites [expr {$south_memory_top + $halo_y}] $row_height]
        set top [expr {$bottom + $isolation_rows * $row_height}]
    }
    set region [odb::dbRegion_create $block load_isolate_$tile]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($west * $microns)}] [expr {round(($core_y + $bottom) * $microns)}] \
        [expr {round($east * $microns)}] [expr {round(($core_y + $top) * $microns)}]
    set group [odb::dbGroup_create $region load_isolate_$tile]
    foreach inst [dict get $isolation_cells $tile] {
        $group addInst $inst
    }
    puts [format "Top load isolation: tile %d, %d cells in %.3f to %.3f x %.3f to %.3f um" $tile \
        [llength [dict get $isolation_cells $tile]] $west $east [expr {$core_y + $bottom}] [expr {$core_y + $top}]]
}

puts [format "Top bands (um from the core's south-west corner): tiles %.3f x %.3f, columns of %.3f with vector bank\
    gaps of %.3f, channels of %.3f, row ends of %.3f" $tile_width $tile_height $column_width $vmem_gap $channel $row_end]
puts [format "  south tile row %.3f to %.3f, south memory row to %.3f, spine %.3f to %.3f (%.3f high),\
    north memory row from %.3f, north tile row %.3f to %.3f" $south_tile_y $tile_height $south_memory_top \
    $south_memory_top $north_memory_y $spine $north_memory_y $north_tile_y [expr {$north_tile_y + $tile_height}]]

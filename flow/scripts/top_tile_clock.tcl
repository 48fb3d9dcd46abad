# Tiles' clock pins balanced against the top's registers
#
# The tiles take the core clock from its port, ahead of the root clock gate whose branch clocks the top's registers
# and SRAMs. The tree builder balanced the two branches coarsely: the tiles' registers ran 18.4 ps ahead of the top's
# at SS and 13.8 ps at FF, and the SRAMs 9 ps behind the top's at FF (flat timing, run R19b). Two thirds of the top's
# hold buffers end on SRAM inputs, whose 50 ps hold that lead adds to (run R21a itemization).
#
# For each tile this script measures, at each corner, when the tile's registers see the clock: the arrival at its
# clock pin, midway between early and late, plus the clock tree path of the tile's view at that corner, midway
# between its min and max tables. It then tries each cell of TOP_TILE_CLOCK_DELAY_CELLS ahead of the pin and keeps
# the one whose residual against the mean arrival at the top's registers on the same clock is least, summed in
# squares over the corners, or none where no cell improves on the pin as it stands. Sourced after the tree is built
# and the flow SDC read again, ahead of timing repair; the flow sources hooks inside a procedure, so shared names
# are global.

set tile_clock_block [ord::get_db_block]

# Midway arrival at a pin of the rising clock edge, in ps, at one corner
proc tile_clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "tile clock: no rising arrival at $pin in scene $scene: $text"
}

# Clock tree path of a view's clock pin: midway between the min and max tables' rise values, interpolated at a slew
proc tile_clock_view_latency {lib_file pin_name slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
        error "tile clock: no index of template_2 in $lib_file"
    }
    set index [split $index ,]
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "tile clock: no pin $pin_name in $lib_file"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> table]} {
            error "tile clock: no $type rise table on pin $pin_name in $lib_file"
        }
        lappend values [tile_clock_interpolate $index [split $table ,] $slew]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc tile_clock_interpolate {index table x} {
    set n [llength $index]
    for {set i 1} {$i < $n - 1 && $x > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $table [expr {$i - 1}]]
    set y1 [lindex $table $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Rising slew at a pin at one corner, in ps
proc tile_clock_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {\^ ([0-9.]+):([0-9.]+)} $line -> low high]} {
            return [expr {($low + $high) / 2.0}]
        }
    }
    error "tile clock: no slew at $pin in scene $scene: $text"
}

set ::tile_clock_views [dict create slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)]
set ::tile_clock_scenes $::env(CORNERS)

# Mean arrival at the top's registers on the functional clock, at each corner
set tile_clock_pins {}
foreach inst [$tile_clock_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock name]
    }
    if {[lsearch $names $::env(TOP_TILE_CLOCK)] < 0} continue
    lappend tile_clock_pins $pin
}
if {[llength $tile_clock_pins] == 0} {
    error "tile clock: no register of the top on clock $::env(TOP_TILE_CLOCK)"
}
set ::tile_clock_target [dict create]
foreach scene $::tile_clock_scenes {
    set sum 0.0
    foreach pin $tile_clock_pins {
        set sum [expr {$sum + [tile_clock_arrival $pin $scene]}]
    }
    dict set ::tile_clock_target $scene [expr {$sum / [llength $tile_clock_pins]}]
    puts [format "Tile clock: %s: %d registers of the top, mean arrival %.1f ps" $scene [llength $tile_clock_pins] \
        [dict get $::tile_clock_target $scene]]
}

# Residuals of one tile against the top's mean, a list over the corners (positive: the tile is early)
proc tile_clock_residuals {tile} {
    set pin [get_pins $tile/$::env(TOP_TILE_CLOCK_PIN)]
    set result {}
    foreach scene $::tile_clock_scenes {
        set arrival [tile_clock_arrival $pin $scene]
        set latency [tile_clock_view_latency [dict get $::tile_clock_views $scene] $::env(TOP_TILE_CLOCK_PIN) \
            [tile_clock_slew $pin $scene]]
        lappend result [expr {[dict get $::tile_clock_target $scene] - $arrival - $latency}]
    }
    return $result
}

proc tile_clock_cost {residuals} {
    set cost 0.0
    foreach r $residuals {
        set cost [expr {$cost + $r * $r}]
    }
    return $cost
}

proc tile_clock_format {residuals} {
    set parts {}
    foreach scene $::tile_clock_scenes r $residuals {
        lappend parts [format "%s %+.1f ps" $scene $r]
    }
    return [join $parts ", "]
}

# Take a delay cell out again: the tile's pin goes back to the net that feeds the cell.
proc tile_clock_remove {buffer_name tile} {
    set block [ord::get_db_block]
    set buffer [$block findInst $buffer_name]
    set input_net ""
    set output_net ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
    }
    set tile_iterm [[$block findInst $tile] findITerm $::env(TOP_TILE_CLOCK_PIN)]
    $tile_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    $tile_iterm connect $input_net
}

# Worst rising slew at a pin over the corners, in ps
# A delay cell whose slew at the tile's pin reads over TOP_CLOCK_SLEW_TARGET at the estimate is not taken: the
# weakest cell, BUFx2 in the low threshold, came to 62.5 ps at SS on the routed top (run R43).
proc tile_clock_worst_slew {pin} {
    set worst 0.0
    foreach scene $::tile_clock_scenes {
        set worst [expr {max($worst, [tile_clock_slew $pin $scene])}]
    }
    return $worst
}

set tile_clock_cells $::env(TOP_TILE_CLOCK_DELAY_CELLS)
set tile_clock_inserted 0
foreach inst [$tile_clock_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_TILE_MASTER)} continue
    set tile [$inst getName]
    set best_cell ""
    set best [tile_clock_residuals $tile]
    puts "Tile clock: $tile as built: [tile_clock_format $best] (top's registers minus tile's)"
    set buffer [get_full_name [insert_buffer -load_pins $tile/$::env(TOP_TILE_CLOCK_PIN) \
        -buffer_cell [lindex $tile_clock_cells 0] -buffer_name tile_clock_delay -net_name tile_clock_delay]]
    foreach cell $tile_clock_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set residuals [tile_clock_residuals $tile]
        set slew [tile_clock_worst_slew [get_pins $tile/$::env(TOP_TILE_CLOCK_PIN)]]
        puts [format "Tile clock: %s behind %s: %s, slew %.1f ps" $tile $cell [tile_clock_format $residuals] $slew]
        if {$slew > $::env(TOP_CLOCK_SLEW_TARGET)} continue
        if {[tile_clock_cost $residuals] < [tile_clock_cost $best]} {
            set best $residuals
            set best_cell $cell
        }
    }
    if {$best_cell ne ""} {
        replace_cell $buffer $best_cell
        incr tile_clock_inserted
        puts "Tile clock: $tile keeps $buffer ($best_cell): [tile_clock_format $best]"
    } else {
        tile_clock_remove $buffer $tile
        puts "Tile clock: $tile keeps its pin as built"
    }
    estimate_parasitics -placement
}
puts "Tile clock: $tile_clock_inserted delay cells ahead of the tiles' clock pins"

# Trim of hold delay on input port paths that flat timing finds short of setup, on the routed top
#
# Flat timing counts the top's port budgets from the clock's mean arrival at the registers of the whole hierarchy,
# which the tiles' registers make later than the top's own mean, by about 24 ps at SS in run R54. The top's flow and
# sign-off count from the top's registers alone, so the routed repair leaves the load port's paths into the load
# unit's beat registers at its margin in its own view and near zero in flat timing, each behind two or three hold
# cells that the earlier stages put in on estimated wires. This stage takes one size step off the largest hold cell
# of each such path where every mode and corner of flat timing keeps hold at the margin.
#
# PHASE selects the session:
#   export  the routed database's netlist and extracted parasitics, for flat timing (ODB_IN, OUT_NETLIST, OUT_SPEF)
#   plan    a flat session at one mode and corner (as flow/scripts/flat_timing.tcl reads it). At func and slow it
#           writes the plan (PLAN_OUT); at every other mode and corner, and again at func and slow, it applies the
#           plan (PLAN_IN) and writes the ends whose hold falls under the margin (REJECT_OUT) and the setup after it.
#   apply   the plan less the rejected ends on the routed database, placed and routed as an edit (ODB_IN, ODB_OUT)

proc trim_phase_export {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(ODB_IN)
    source $::env(RC_TCL)
    foreach script $::env(EXTRA_RC_TCL) {
        source $script
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT_SPEF)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_NETLIST)
    puts "port trim: netlist $::env(OUT_NETLIST) and parasitics $::env(OUT_SPEF) of $::env(ODB_IN)"
}

# Flat hierarchy of the top and its tiles, with the mode's constraints
proc trim_flat_design {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(TILE_NETLIST)
    if {![link_design -no_black_boxes wre_top]} {
        error "port trim: a cell of the top or the tile has no Liberty view or netlist"
    }
    set tiles [lsort [lmap tile [get_cells -filter "ref_name == wre_tile"] { get_full_name $tile }]]
    if {[llength $tiles] != 8} {
        error "port trim: [llength $tiles] instances of wre_tile, not 8"
    }
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# The hold cells of the family in size order, and the next smaller size of a master, or "" for the smallest
set ::trim_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc trim_smaller {master} {
    if {![regexp {^(HB[1-4]xp67)_(ASAP7_75t_[A-Z]+)$} $master -> size library]} {
        return ""
    }
    set index [lsearch -exact $::trim_sizes $size]
    if {$index <= 0} {
        return ""
    }
    return "[lindex $::trim_sizes [expr {$index - 1}]]_$library"
}

proc trim_rank {master} {
    regexp {^(HB[1-4]xp67)_} $master -> size
    return [lsearch -exact $::trim_sizes $size]
}

# Worst path of a kind into an end pin
proc trim_end_slack {end side} {
    set paths [find_timing_paths -to [get_pins $end] -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc trim_ports {} {
    return [get_ports $::env(TRIM_PORTS)]
}

# Plan: for each end of the ports' paths under the target at func and slow, one size step off the largest hold cell
# of its worst path that drives that path alone
proc trim_plan {} {
    set target $::env(TRIM_SETUP_TARGET)
    set plan {}
    set ends 0
    foreach path [find_timing_paths -from [trim_ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack >= $target} {
            break
        }
        incr ends
        set end [get_full_name [get_property $path endpoint]]
        set best ""
        set best_rank -1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set instance [get_property $pin instance]
            if {$instance eq "" || $instance eq "NULL"} continue
            set master [get_property $instance ref_name]
            set smaller [trim_smaller $master]
            if {$smaller eq ""} continue
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[llength $loads] != 1} continue
            set rank [trim_rank $master]
            if {$rank > $best_rank} {
                set best [list [get_full_name $instance] $master $smaller]
                set best_rank $rank
            }
        }
        if {$best eq ""} {
            puts [format "port trim: %s at %.1f ps has no hold cell to take a size off" $end $slack]
            continue
        }
        lappend plan [concat $best [list $end [format %.1f $slack]]]
    }
    set file [open $::env(PLAN_OUT) w]
    foreach item $plan {
        puts $file [join $item " "]
    }
    close $file
    puts [format "port trim: %d ends of %s under %.1f ps at func and slow, %d in the plan" $ends $::env(TRIM_PORTS) \
        $target [llength $plan]]
}

proc trim_read_plan {file} {
    set plan {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lappend plan [split [string trim $line] " "]
    }
    close $channel
    return $plan
}

# Check: the plan applied, the hold of each planned end at this mode and corner, and its setup
proc trim_check {} {
    set plan [trim_read_plan $::env(PLAN_IN)]
    set margin $::env(HOLD_SLACK_MARGIN)
    foreach item $plan {
        lassign $item instance master smaller end
        replace_cell [get_cells $instance] [lindex [get_lib_cells */$smaller] 0]
    }
    set rejects [open $::env(REJECT_OUT) w]
    set worst_hold ""
    set worst_setup ""
    foreach item $plan {
        lassign $item instance master smaller end before
        set hold [trim_end_slack $end min]
        set setup [trim_end_slack $end max]
        if {$hold eq ""} {
            error "port trim: no hold path into $end at $::env(MODE) and $::env(CORNER_NAME)"
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
            set worst_setup $setup
        }
        if {$hold < $margin} {
            puts $rejects "$end $instance [format %.1f $hold]"
            puts [format "port trim: %s keeps %s, hold %.1f ps at %s and %s under the margin" $end $master $hold \
                $::env(MODE) $::env(CORNER_NAME)]
        }
    }
    close $rejects
    if {[llength $plan] > 0} {
        puts [format "port trim: %d planned ends at %s and %s: worst hold %.1f ps, worst setup %s" [llength $plan] \
            $::env(MODE) $::env(CORNER_NAME) $worst_hold \
            [expr {$worst_setup eq "" ? "none" : [format "%.1f ps" $worst_setup]}]]
    }
}

# Apply: the plan less the rejected ends, as an edit of the routed top
proc trim_apply {} {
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
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]

    set rejected {}
    foreach file $::env(REJECTS) {
        set channel [open $file r]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] ne ""} {
                dict set rejected [lindex $line 0] 1
            }
        }
        close $channel
    }
    set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
    follow_edits
    set changed 0
    foreach item [trim_read_plan $::env(PLAN_IN)] {
        lassign $item instance master smaller end
        if {[dict exists $rejected $end]} continue
        set cell [get_cells $instance]
        if {[get_property $cell ref_name] ne $master} {
            error "port trim: $instance is [get_property $cell ref_name] in the routed top, not $master as planned"
        }
        replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
        incr changed
    }
    set result [follow_edits -detailed -extract_args $extraction]
    global_route -end_incremental
    set markers [finish_route]

    # The edit takes the fill cells out; the rows are filled again as the route stage fills them, since the wells
    # reach their taps only through continuous rows.
    filler_placement $::env(FILL_CELLS)
    check_placement
    set filled 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match "DECAP*" [[$inst getMaster] getName]]} {
            incr filled
        }
    }
    puts "port trim: $filled fill and decap cells after the edit"
    if {$filled == 0} {
        error "port trim: no fill cell in the rows after the edit"
    }
    extract_parasitics {*}$extraction
    puts "port trim: $changed hold cells a size smaller, [dict size $rejected] ends kept as they were"
    puts "port trim: edit routed: $result"
    foreach corner {slow fast} {
        puts [format "Port trim: %s worst setup slack %.1f ps, total negative %.1f ps; worst hold slack %.1f ps" \
            $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
    puts "Port trim: $markers router markers left"
    write_db $::env(ODB_OUT)
}

switch -- $::env(PHASE) {
    export {
        trim_phase_export
    }
    plan {
        trim_flat_design
        if {[info exists ::env(PLAN_OUT)]} {
            trim_plan
        } else {
            trim_check
        }
    }
    apply {
        trim_apply
    }
    default {
        error "port trim: PHASE is export, plan or apply, not $::env(PHASE)"
    }
}

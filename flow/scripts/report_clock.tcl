# Clock tree and hold buffers of a level at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_TCL)
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER_NAME)

# Insertion delay at the register clock pins
foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        # Skip pins that the clock does not reach in this mode, such as a shift clock held by case analysis.
        if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} continue
        lappend early $min
        lappend late $max
    }
    if {![llength $late]} continue
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    puts [format "clock %s at %s: insertion delay %.1f to %.1f ps (mean %.1f) at %d registers, spread %.1f ps" \
        [get_name $clock] $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean [llength $late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}
report_clock_latency -digits 1
report_clock_skew -digits 1

# Slew at every pin of the clock network: mux, gate, buffers and register clock pins
# Walk from the clock ports through every cell up to the register clock pins.
set block [ord::get_db_block]
set nets {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_name $port]] getNet]
    }
}
set seen [dict create]
set pins {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend pins $name
        if {![$iterm isInputSignal]} continue
        if {[get_property [get_pins $name] is_register_clock]} continue
        # A macro's clock pin ends the walk; the macro's outputs are data.
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins "[[$output getInst] getName]/[[$output getMTerm] getName]"
                lappend nets [$output getNet]
            }
        }
    }
}
set worst 0.0
set worst_pin ""
set over 0
set pins [lsort -unique $pins]
foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
        incr over
        set net [$pin net]
        set driver [lindex [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] 0]
        puts [format "clock slew over: %.1f ps at %s, net %s from %s, %d pins" $slew $name [get_full_name $net] \
            [expr {$driver eq "" ? "a port" : [get_full_name $driver]}] \
            [llength [get_pins -of_objects [get_nets [get_full_name $net]]]]]
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}
puts [format "clock slew at %s: worst %.1f ps at %s, %d of %d pins of the clock network over %s ps" $corner $worst \
    $worst_pin $over [llength $pins] $::env(CLOCK_SLEW_LIMIT)]

# Hold buffers against the standard-cell area; macros, taps, fill and decap left out
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} continue
    set area [get_property $inst area]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [get_name $inst]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]

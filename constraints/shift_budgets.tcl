# Shift-mode port budgets

# The helper's at_mean_arrival passes over registers inside macros, so for a clock that reaches only the tiles it
# counts from the clock port's edge. These procedures count such ports from the tiles' registers instead: the
# timer's latency to each tile's clock pin plus the internal latency of the tile's timing view, midway between the
# earliest early and the latest late arrival. Where the clock reaches registers of this level, the helper's own
# reference register serves. Before the tree, and for a clock kept ideal, every arrival is 0.
#
# With both corners loaded (the layout flow) one value must serve both, so minimum delays count from the earliest
# corner's arrival and maximum delays from the latest. That is exact where hold and setup bind (fast and slow);
# sign-off loads one corner a session, where the value is exact at every corner.

# Names of the loaded corners; a single empty name where the session loads one corner.
proc shift_budget_corners {} {
    if {[info commands ::sta::scenes] eq ""} {
        return [list ""]
    }
    # Scenes are objects in some timers and names in others.
    set names {}
    foreach scene [::sta::scenes] {
        if {[catch {$scene name} name]} {
            set name $scene
        }
        lappend names $name
    }
    if {[llength $names] < 2} {
        return [list ""]
    }
    return $names
}

# Arrival of a clock's rising edge at the registers inside the macros that it reaches, at one corner, in the
# session's time unit.
proc shift_macro_arrival {clock corner} {
    set command [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    if {$corner ne ""} {
        lappend command -scenes $corner
    }
    # Some timers run the body outside this procedure, so it goes as a whole command.
    with_output_to_variable text $command
    # The rising edge's section ends at the falling edge's; its last line is the total latency.
    set start [string first "rise -> rise" $text]
    set stop [string first "fall -> fall" $text]
    if {$start < 0} {
        error "shift budgets: no rising-edge latency of $clock in the timer's report:\n$text"
    }
    set section [string range $text $start [expr {$stop > $start ? $stop - 1 : "end"}]]
    if {![regexp {network latency} $section]} {
        error "shift budgets: $clock reaches no clock pin in the timer's report:\n$text"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $section -> early late]} {
        error "shift budgets: no total latency of $clock in the timer's report:\n$section"
    }
    return [expr {($early + $late) / 2.0}]
}

# Arrival of a clock's rising edge at one register clock pin, at one corner, midway between early and late.
proc shift_pin_arrival {clock pin corner} {
    set command [list report_arrival -digits 6 $pin]
    if {$corner ne ""} {
        lappend command -scene $corner
    }
    with_output_to_variable text $command
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "shift budgets: no rising arrival of [get_name $clock] at [get_full_name $pin] in the timer's report:\n$text"
    }
    return [expr {($early + $late) / 2.0 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

# Arrival of a clock at the registers that it reaches, one value for each loaded corner: at the helper's reference
# register, from which the helper's budgets count, or inside the macros where it has none.
proc shift_register_arrivals {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list 0.0]
    }
    # An ideal clock has no arrival to count from, as in the helper, which propagates every clock it can.
    set reference [at_mean_arrival $clock]
    if {![[lindex [get_clocks $clock] 0] is_propagated]} {
        return [list 0.0]
    }
    set arrivals {}
    foreach corner [shift_budget_corners] {
        if {"-reference_pin" in $reference} {
            lappend arrivals [shift_pin_arrival $clock [lindex $reference end] $corner]
        } else {
            lappend arrivals [shift_macro_arrival $clock $corner]
        }
    }
    return $arrivals
}

# The latest arrival of any of the clocks, one value for each loaded corner.
proc shift_latest_arrivals {clocks} {
    set latest {}
    foreach clock $clocks {
        set index 0
        foreach arrival [shift_register_arrivals $clock] {
            if {[llength $latest] <= $index} {
                lappend latest $arrival
            } elseif {$arrival > [lindex $latest $index]} {
                lset latest $index $arrival
            }
            incr index
        }
    }
    return $latest
}

proc shift_least {values} {
    set least [lindex $values 0]
    foreach value $values { if {$value < $least} { set least $value } }
    return $least
}

proc shift_most {values} {
    set most [lindex $values 0]
    foreach value $values { if {$value > $most} { set most $value } }
    return $most
}

# Input delays of ports whose data the registers of clock capture, as a window from min to max after the clock's
# arrival at them; arrivals, where given, are those of other registers that bound the window instead. Extra words,
# such as -add_delay, follow.
proc shift_input_budget {clock min max ports {extra {}} {arrivals {}}} {
    set reference [at_mean_arrival $clock]
    if {![llength $arrivals] && "-reference_pin" in $reference} {
        set_input_delay {*}$reference -min $min {*}$extra $ports
        set_input_delay {*}$reference -max $max {*}$extra $ports
        return
    }
    if {![llength $arrivals]} {
        set arrivals [shift_register_arrivals $clock]
    }
    set_input_delay -clock $clock -min [expr {$min + [shift_least $arrivals]}] {*}$extra $ports
    set_input_delay -clock $clock -max [expr {$max + [shift_most $arrivals]}] {*}$extra $ports
}

# Output delays of ports that registers of clock launch, counted from the clock's arrival at them.
proc shift_output_budget {clock min max ports {extra {}}} {
    set reference [at_mean_arrival $clock]
    if {"-reference_pin" in $reference} {
        set_output_delay {*}$reference -min $min {*}$extra $ports
        set_output_delay {*}$reference -max $max {*}$extra $ports
        return
    }
    set arrivals [shift_register_arrivals $clock]
    set_output_delay -clock $clock -min [expr {$min - [shift_least $arrivals]}] {*}$extra $ports
    set_output_delay -clock $clock -max [expr {$max - [shift_most $arrivals]}] {*}$extra $ports
}

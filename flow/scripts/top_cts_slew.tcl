# Clock tree slew repair after the padding swap
#
# The tree builder sizes its buffers by its own estimate of their nets, which read up to 19 ps under extraction on
# smaller buffers (run R30). Each tree buffer whose load pins see more than TOP_CLOCK_SLEW_TARGET at the estimate
# takes the next size of TOP_CLOCK_SLEW_SIZES in its own threshold, in rounds, until every net meets the target or
# its buffer is the largest. Sourced after the SDC is read with the clock propagated and the parasitics estimated.

set slew_block [ord::get_db_block]
set slew_sizes $::env(TOP_CLOCK_SLEW_SIZES)
set slew_target $::env(TOP_CLOCK_SLEW_TARGET)

# Worst slew at the input pins of a net
proc clock_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set slew_total 0
for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    set largest 0
    foreach inst [$slew_block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base threshold]} continue
        set size [lsearch -exact $slew_sizes $base]
        if {$size < 0} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [clock_load_slew $net] <= $slew_target} continue
        if {$size == [llength $slew_sizes] - 1} {
            incr largest
            continue
        }
        replace_cell [$inst getName] [lindex $slew_sizes [expr {$size + 1}]]$threshold
        incr resized
    }
    incr slew_total $resized
    puts "Top clock slew: round $round, $resized tree buffers a size up, $largest over $slew_target ps at the largest"
    if {$resized == 0} break
    estimate_parasitics -placement
}
puts "Top clock slew: $slew_total resizes"

# Hold repair without padding, where a level's HOLD_PADDING is none
#
# laypnr's repair_timing pads, besides the ends that miss the hold margin, every end that meets it narrowly. At the
# top's global-routing stage 86 ends missed the margin and the repair inserted 5,728 hold buffers (run R21b), most
# of them on SRAM inputs that met it. With HOLD_PADDING = none every repair of the level passes -hold_missed_only,
# which keeps nothing in hand at ends that meet the margin; the margin itself stays the level's HOLD_SLACK_MARGIN.
# Sourced by the hooks of the tree and global-routing stages, which call the flow's repair_timing_helper, and by
# tools/eco.tcl, which passes hold_padding_args to its routed repair.

proc hold_padding_args {} {
    if {[info exists ::env(HOLD_PADDING)] && $::env(HOLD_PADDING) eq "none"} {
        return [list -hold_missed_only]
    }
    return {}
}

if {[llength [hold_padding_args]] > 0 && [info commands ::repair_timing_helper] ne ""
    && [info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper {*}$args {*}[hold_padding_args]
    }
    puts "Hold repair: no padding at ends that meet the margin ([hold_padding_args])"
}

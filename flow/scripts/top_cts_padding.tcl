# Delay padding of the top's clock tree rebuilt from small buffers
#
# The tree builder balances the gated and ungated branches of the top's clocks with chains of its smallest listed
# buffer, BUFx8 and up, each driving the next one a few micrometres away. Those chains are delay, not drive: on the
# sustained workload 226 such cells took 2.1 mW of the top's 8.6 mW of tree (breakdown of release run R22,
# Katoomba-WRE power recovery). A BUFx2 of the same threshold gives about the same delay a stage with a short net
# (22.8 against 24.4 ps at SS, 14.0 against 16.0 ps at FF) at about a quarter of the internal energy.
#
# A tree buffer is padding here when its output net has one load, the input of another buffer, within
# TOP_CLOCK_PADDING_DISTANCE micrometres of it. It becomes the TOP_CLOCK_PADDING_CELL of its own threshold. Repeaters that drive a
# load farther away, buffers with more than one load, and those that drive a register, a clock gate or a memory's
# clock pin keep their size, so the nets whose slew binds are not touched. A BUFx2 on an SRAM's clock pin alone
# left 155 ps of slew at SS (run R33). Sourced after the tree is built, ahead of the tiles' clock balance and timing
# repair, which see the new delays.

set padding_block [ord::get_db_block]
set padding_dbu [$padding_block getDbUnitsPerMicron]
set padding_limit [expr {$::env(TOP_CLOCK_PADDING_DISTANCE) * $padding_dbu}]
set padding_masters $::env(TOP_CLOCK_PADDING_MASTERS)
set padding_swapped 0
set padding_kept 0
foreach inst [$padding_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $padding_masters $master] < 0 || ![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || [llength [$output getBTerms]] > 0} {
        incr padding_kept
        continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        incr padding_kept
        continue
    }
    set load [[lindex $loads 0] getInst]
    if {![string match BUF* [[$load getMaster] getName]]} {
        incr padding_kept
        continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $padding_limit} {
        incr padding_kept
        continue
    }
    if {![regexp {_ASAP7_75t_[A-Z]+$} $master threshold]} {
        error "top clock padding: no threshold in $master"
    }
    replace_cell [$inst getName] $::env(TOP_CLOCK_PADDING_CELL)$threshold
    incr padding_swapped
}
puts "Top clock padding: $padding_swapped tree buffers now $::env(TOP_CLOCK_PADDING_CELL), $padding_kept kept"

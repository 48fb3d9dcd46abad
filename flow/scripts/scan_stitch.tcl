# Scan chains stitched by location

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Collect the scan flip-flops with their centres.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}
set chains [expr {[llength $::env(SCAN_CHAIN_PORTS)] / 2}]
if {$chains == 0 || [llength $flops] < 2 * $chains} {
    error "scan stitch: [llength $flops] scan flip-flops for $chains chains"
}

# Measure heights from the port edge, so that every chain starts and ends there.
if {$::env(SCAN_PORT_EDGE) eq "north"} {
    set flops [lmap flop $flops { lreplace $flop 2 2 [expr {-[lindex $flop 2]}] }]
}

# Order one column in bands of a few rows, alternating direction from band to band.
proc serpentine {column band rising} {
    set rows {}
    foreach flop $column {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$rising} {
        set keys [lreverse $keys]
    }
    set order {}
    set direction -increasing
    foreach key $keys {
        lappend order {*}[lsort -real -index 1 $direction [dict get $rows $key]]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# Return the cell at the root of a flip-flop's clock: the mux or port that its clock comes from, through clock gates
# and buffers.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 50} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$driver findITerm A]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

# Tell whether a flip-flop's output drives a port.
proc drives_port {inst} {
    set net [[$inst findITerm QN] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Return the net on a pin, made if the pin has none.
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Cut the flip-flops into strips of equal count across the port edge; each chain runs away from the edge
# in the strip's first half and back in its second half.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height / $microns}]
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $strip $half end] $band 0]]
    set order [lmap flop $order { lindex $flop 0 }]

    # Take the flip-flops of the clock whose tree ends earliest to the end of the chain. In shift mode the AHB
    # clock's shallow tree clocks its flip-flops about 280 ps before the core's, so a link from one of them into a
    # core flip-flop needed that much hold padding (run R13b); links the other way are safe.
    if {[info exists ::env(SCAN_EARLY_CLOCK_ROOT)]} {
        set late {}
        set early {}
        foreach inst $order {
            if {[clock_root $inst] eq $::env(SCAN_EARLY_CLOCK_ROOT)} {
                lappend early $inst
            } else {
                lappend late $inst
            }
        }
        set order [concat $late $early]
    }

    # End the chain on a flip-flop whose output reaches no port.
    while {[drives_port [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set scan_in [$block findBTerm [lindex $::env(SCAN_CHAIN_PORTS) [expr {2 * $chain}]]]
    set scan_out [$block findBTerm [lindex $::env(SCAN_CHAIN_PORTS) [expr {2 * $chain + 1}]]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no ports for chain $chain"
    }

    # Feed the first flip-flop from the chain's input port.
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Move the output port from its tie cell to the last flip-flop, and remove ties left without a load.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
        if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
            odb::dbInst_destroy [lindex $drivers 0]
            odb::dbNet_destroy $tied
        }
    }
    lappend lengths [llength $order]
}
puts "Scan stitch: $chains chains of [join $lengths {, }] flip-flops"

# Hold buffers of a routed level, itemized by where their paths start and end
#
# Hold repair names each buffer it inserts hold<N>. A chain is a run of such buffers from one driver; each chain is
# counted with its starts, found by following the chain's driver back through combinational cells to the first
# sequential, macro or port pins, and its endpoints, found by following its loads forward in the same way. Classes:
# tile (a hardened tile's pin), SRAM, reg (a flip-flop's output), reg.D and reg.SI (its data or scan input), icg,
# port, and deep where a search stops after trace_depth cells.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set trace_depth 8

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

proc sequential_master {name} {
    return [expr {[string match SDF* $name] || [string match DFF* $name] || [string match ASYNC* $name]
                  || [string match DLL* $name] || [string match DHL* $name]}]
}

# Ports behind the chain being counted, by bus
proc note_ports {net} {
    foreach bterm [$net getBTerms] {
        set bus [regsub {\[[0-9]+\]$} [$bterm getName] {[*]}]
        if {[lsearch $::chain_ports $bus] < 0} { lappend ::chain_ports $bus }
    }
}

# Start classes behind one driving pin, followed back through combinational cells (and other hold buffers)
proc start_classes {iterm depth} {
    global trace_depth
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [list [expr {[string match fake* $name] ? "SRAM" : "tile"}]]
    }
    if {[sequential_master $name]} {
        return [list reg]
    }
    if {[string match ICG* $name]} {
        return [list icg]
    }
    if {$depth >= $trace_depth} {
        return [list deep]
    }
    set result {}
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set classes [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
            note_ports $net
        } else {
            set classes [start_classes $driver [expr {$depth + 1}]]
        }
        foreach class $classes {
            if {[lsearch $result $class] < 0} { lappend result $class }
        }
    }
    return $result
}

# Endpoint classes reached from one load pin
proc end_classes {iterm depth} {
    global trace_depth
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return [list [expr {[string match fake* $name] ? "SRAM" : "tile"}]]
    }
    if {[sequential_master $name]} {
        set pin [[$iterm getMTerm] getName]
        return [list [expr {$pin eq "SI" ? "reg.SI" : "reg.D"}]]
    }
    if {[string match ICG* $name]} {
        return [list icg]
    }
    if {$depth >= $trace_depth} {
        return [list deep]
    }
    set result {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            foreach class [end_classes $load [expr {$depth + 1}]] {
                if {[lsearch $result $class] < 0} { lappend result $class }
            }
        }
        if {[llength [$net getBTerms]] > 0 && [lsearch $result port] < 0} {
            lappend result port
        }
    }
    return $result
}

set total 0
set total_area 0.0
set chains 0
array set by_key {}
array set by_port {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set total_area [expr {$total_area + [cell_area $inst]}]

    # Only the head of each chain starts a count.
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
    incr chains
    set ::chain_ports {}
    if {$driver eq "NULL"} {
        set start port
        note_ports [$input getNet]
    } else {
        set start [join [lsort [start_classes $driver 0]] +]
    }

    # Walk the chain, counting its buffers and gathering its endpoints.
    set count 0
    set area 0.0
    set ends {}
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set buffer [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        incr count
        set area [expr {$area + [cell_area $buffer]}]
        foreach out [$buffer getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set net [$out getNet]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                if {[is_hold [$load getInst]]} {
                    lappend stack [$load getInst]
                    continue
                }
                foreach class [end_classes $load 0] {
                    if {[lsearch $ends $class] < 0} { lappend ends $class }
                }
            }
            if {[llength [$net getBTerms]] > 0 && [lsearch $ends port] < 0} {
                lappend ends port
            }
        }
    }
    set key "$start -> [join [lsort $ends] +]"
    if {![info exists by_key($key)]} {
        set by_key($key) [list 0 0.0 0]
    }
    lassign $by_key($key) c a n
    set by_key($key) [list [expr {$c + $count}] [expr {$a + $area}] [expr {$n + 1}]]

    # Chains behind ports, counted with each port bus that they start from
    foreach bus $::chain_ports {
        if {![info exists by_port($bus)]} {
            set by_port($bus) [list 0 0.0 0]
        }
        lassign $by_port($bus) c a n
        set by_port($bus) [list [expr {$c + $count}] [expr {$a + $area}] [expr {$n + 1}]]
    }
}

set rows {}
foreach key [array names by_key] {
    lappend rows [concat [list $key] $by_key($key)]
}
set out [open $::env(REPORT_FILE) w]
puts $out [format "hold buffers: %d cells, %.1f um2, %d chains" $total $total_area $chains]
puts $out [format "%-44s %7s %8s %7s %7s" "start -> endpoints" cells um2 share chains]
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row key count area n
    puts $out [format "%-44s %7d %8.1f %6.1f%% %7d" $key $count $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}] $n]
}
set rows {}
foreach bus [array names by_port] {
    lappend rows [concat [list $bus] $by_port($bus)]
}
puts $out ""
puts $out "chains that start at a port, by the ports behind them (a chain behind several counts with each)"
puts $out [format "%-44s %7s %8s %7s" "port" cells um2 chains]
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row bus count area n
    puts $out [format "%-44s %7d %8.1f %7d" $bus $count $area $n]
}
close $out
puts "Hold buffers: $total cells, [format %.1f $total_area] um2, $chains chains, itemized in $::env(REPORT_FILE)"

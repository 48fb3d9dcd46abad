# Flat timing of the top and its eight tiles

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Placed top
# Before the top is routed, write its netlist and price its nets from the placement; the timing session then
# reads both like the final views.
if {[info exists ::env(TOP_DATABASE)]} {
    read_db $::env(TOP_DATABASE)
    source $::env(RC_TCL)
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_NETLIST)
    estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
    puts "placed top: netlist $::env(TOP_NETLIST), estimated parasitics $::env(TOP_SPEF)"
    exit
}

# Hierarchy
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
if {![link_design -no_black_boxes wre_top]} {
    error "flat timing: a cell of the top or the tile has no Liberty view or netlist"
}
set tiles [lsort [lmap tile [get_cells -filter "ref_name == wre_tile"] { get_full_name $tile }]]
if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] instances of wre_tile, not 8"
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
report_parasitic_annotation

# Constraints of the mode, with port budgets from the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "flat timing: mode $::env(MODE), corner $::env(CORNER_NAME)"
puts "top: netlist $::env(TOP_NETLIST), parasitics $::env(TOP_PARASITICS) from $::env(TOP_SPEF)"
puts "tiles: [join $tiles { }], netlist $::env(TILE_NETLIST), parasitics from $::env(TILE_SPEF)"

# Worst slack
puts [format "setup: worst slack %.1f ps, total negative %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "hold: worst slack %.1f ps, total negative %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# Clock arrival
# Take each pin's latency midway between its early and late arrival, as the port budgets do, so that the derates
# widen no skew; keep both ends for the spread with derates.
proc latencies {clock pins} {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set found {}
    foreach pin $pins {
        with_output_to_variable text {
            report_arrival -digits 3 $pin
        }
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [list [expr {($early + $late) / 2.0 - $edge}] [expr {$early - $edge}] \
                [expr {$late - $edge}]]
        }
    }
    return $found
}

# Print the spread of one set of latencies and return it.
proc spread {label found} {
    set times [lmap times [dict values $found] { lindex $times 0 }]
    if {![llength $times]} {
        puts "$label: 0 pins"
        return {}
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %d pins, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $label [llength $times] $low $high \
        $mean [expr {$high - $low}]]
    return [list $low $high $mean]
}

# Skew at the registers and the SRAMs
# The SRAMs' clock pins hang on the tree ahead of the registers on purpose, so they are measured apart.
set srams [get_cells -filter "ref_name == fakeram7_256x256 || ref_name == fakeregfile_128x64"]
set sram_pins [get_pins -of_objects $srams -filter "is_clock == 1"]
# Core clock, or each shift group's clock
set skew_clocks [dict get {func clk shift scan_clk_g*} $::env(MODE)]
foreach name [lsort [lmap clock [get_clocks $skew_clocks] { get_name $clock }]] {
    set clock [get_clocks $name]
    set registers [latencies $clock [all_registers -rise_clock $clock -clock_pins -edge_triggered]]
    set parts {}
    dict for {pin time} $registers {
        set part [lindex [split $pin /] 0]
        if {$part ni $tiles} {
            set part top
        }
        dict set parts $part $pin $time
    }
    set range [spread "clock $name registers" $registers]
    if {[dict size $registers]} {
        set earliest [tcl::mathfunc::min {*}[lmap times [dict values $registers] { lindex $times 1 }]]
        set latest [tcl::mathfunc::max {*}[lmap times [dict values $registers] { lindex $times 2 }]]
        puts [format "clock %s registers with derates: latency %.1f to %.1f ps, spread %.1f ps" $name $earliest $latest \
            [expr {$latest - $earliest}]]
    }
    foreach part [concat top $tiles] {
        if {[dict exists $parts $part]} {
            spread "clock $name $part" [dict get $parts $part]
        }
    }
    set memories [latencies $clock $sram_pins]
    set sram_range [spread "clock $name SRAM" $memories]
    if {[llength $range] && [llength $sram_range]} {
        lassign $range low high mean
        lassign $sram_range sram_low sram_high sram_mean
        puts [format "clock %s SRAM offset: %.1f ps from the registers' mean" $name [expr {$sram_mean - $mean}]]
        puts [format "clock %s with SRAM: %d pins, skew %.1f ps" $name [expr {[dict size $registers] + [dict size $memories]}] \
            [expr {max($high, $sram_high) - min($low, $sram_low)}]]
    }
}

# Paths across the tile boundary
set boundary(into) [get_pins -of_objects [get_cells $tiles] -filter "direction == input"]
set boundary(out_of) [get_pins -of_objects [get_cells $tiles] -filter "direction == output"]
foreach {check delay} {setup max hold min} {
    foreach side {into out_of} {
        set label "crossing $check [string map {_ { }} $side] tiles"
        set ends [find_timing_paths -path_delay $delay -through $boundary($side) -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            puts "$label: no path"
            continue
        }
        set worst [lindex $ends 0]
        puts [format "%s: worst slack %.1f ps, from %s to %s" $label [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}

# Scan ports in shift mode
if {$::env(MODE) eq "shift"} {
    foreach {check delay} {setup max hold min} {
        foreach {name direction} {scan_en from scan_in from scan_out to} {
            set label "ports $name $check"
            set ends [find_timing_paths -$direction [get_ports $name*] -path_delay $delay -sort_by_slack -group_path_count 1]
            if {![llength $ends]} {
                puts "$label: no path"
                continue
            }
            set worst [lindex $ends 0]
            puts [format "%s: worst slack %.1f ps, from %s to %s" $label [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Path reports
foreach {check delay} {setup max hold min} {
    puts "\n==== Worst $check paths"
    report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay $delay -group_path_count 30 -format end -digits 1
    foreach side {into out_of} {
        puts "\n==== Worst $check path [string map {_ { }} $side] the tiles"
        report_checks -path_delay $delay -through $boundary($side) -group_path_count 1 -fields {slew cap fanout} -digits 1
    }
}

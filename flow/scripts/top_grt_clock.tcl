# Clock delays of the global-routing stage's repair, scaled to the extraction of the routed top
#
# The tree's nets are routed at a wider spacing than the layers' rule, and extraction of the routed top gives them
# about 0.15 fF/um on M4 to M7, where the global-route estimate prices them at the layers' 0.15 to 0.19 fF/um: the
# estimate put the clock nets' capacitance about a sixth above extraction. The clock arrivals of the stage were
# 7.4% (SS) and 8.2% (FF) later than extraction's at the top's registers, and 5.3% and 6.2% at the tiles' clock
# pins, so that the stage's hold repair counted the tiles' outputs about 15 ps earlier against the top's registers
# at FF than the routed top has them (run R19b: 414.8 against 383.2 ps at the registers, 282.9 against 266.3 ps at
# the tiles' pins). Buffers for that difference were most of the hold buffers that the stage added (run R21a).
#
# With TOP_GRT_CLOCK_SCALE = restore this script puts back the SDC's own derates on clock paths; with a factor it
# scales them by it. The SDC's design-wide derates are read from the flow SDC.

proc grt_clock_sdc_derates {} {
    set file [open $::env(FLOW_SDC)]
    set text [read $file]
    close $file
    set derates [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> when factor kind]} {
            dict set derates $when,$kind $factor
        }
    }
    foreach key {early,cell early,net late,cell late,net} {
        if {![dict exists $derates $key]} {
            error "grt clock: no design-wide set_timing_derate for $key in $::env(FLOW_SDC)"
        }
    }
    return $derates
}

set grt_clock_derates [grt_clock_sdc_derates]
set grt_clock_scale [expr {$::env(TOP_GRT_CLOCK_SCALE) eq "restore" ? 1.0 : $::env(TOP_GRT_CLOCK_SCALE)}]
foreach key [dict keys $grt_clock_derates] {
    lassign [split $key ,] when kind
    set factor [expr {[dict get $grt_clock_derates $key] * $grt_clock_scale}]
    set_timing_derate -$when -clock -${kind}_delay $factor
    puts [format "Global-route clock: clock paths %s %s delay derate %.4f" $when $kind $factor]
}

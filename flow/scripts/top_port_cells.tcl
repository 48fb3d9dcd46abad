# The buffers and inverters at the top's ports, held through a stage's timing repair
#
# Sign-off wants a buffer or inverter between each signal port and the logic. In run R21c the global-routing
# stage's setup repair rebuilt the cone behind ahb_hsize[0] and ahb_hsize[2] and merged their inverters into an OR3,
# which then met both ports directly. With PORT_CELLS = hold this script marks dont_touch each buffer or inverter that
# is the only cell on an input port's net or that drives an output port's net; with PORT_CELLS = release it takes the
# marks off again, before the stage writes its database. Clock ports are left to the tree.

proc port_cells_of_design {} {
    set block [ord::get_db_block]
    set cells {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[lsearch $::env(TOP_CLOCK_PORTS) [$bterm getName]] >= 0} continue
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] != 1} continue
            set inst [[lindex $iterms 0] getInst]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
        }
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            lappend cells [$inst getName]
        }
    }
    return [lsort -unique $cells]
}

# Put a buffer back on each signal input that meets logic directly. In run R51a timing-driven global placement
# rebuffered wf_ready and took its port buffer away, and no later repair puts one back. An output port driven by
# anything but a buffer or inverter stops the stage.
proc port_cells_restore {} {
    set block [ord::get_db_block]
    set restored {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        if {[lsearch $::env(TOP_CLOCK_PORTS) $name] >= 0} continue
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] == 0} continue
            if {[llength $iterms] == 1} {
                set master [[[lindex $iterms 0] getInst] getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
            }
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) \
                -buffer_name port_buffer -net_name port_buffer
            lappend restored $name
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
                error "port cells: output $name is driven by [[$driver getInst] getName] with no buffer or inverter"
            }
        }
    }
    return $restored
}

# The held cells are kept by name for the release in the same session, since repair may put cells between a port
# and its held cell; the flow sources hooks inside a procedure, so the list is global.
if {$::env(PORT_CELLS) eq "restore"} {
    set restored [port_cells_restore]
    puts "Port cells: buffer put back on [llength $restored] inputs that met logic directly: $restored"
} elseif {$::env(PORT_CELLS) eq "hold"} {
    set ::port_cells_held [port_cells_of_design]
    if {[llength $::port_cells_held] == 0} {
        error "port cells: no buffer or inverter at any port"
    }
    set_dont_touch [get_cells $::port_cells_held]
    puts "Port cells: [llength $::port_cells_held] buffers and inverters at the ports held through the repair"
} elseif {$::env(PORT_CELLS) eq "release"} {
    if {![info exists ::port_cells_held]} {
        error "port cells: release without a hold in this session"
    }
    unset_dont_touch [get_cells $::port_cells_held]
    puts "Port cells: [llength $::port_cells_held] buffers and inverters at the ports released"
    unset ::port_cells_held
} else {
    error "port cells: PORT_CELLS is restore, hold or release, not $::env(PORT_CELLS)"
}

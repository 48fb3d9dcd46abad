# Top constraints for synthesis and layout

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name scan_clk_g0 -period 10000 -waveform {0 5000} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 10000 -waveform {2000 7000} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 10000 -waveform {4000 9000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_g3]
create_clock -name scan_clk_g4 -period 10000 -waveform {8000 13000} [get_ports scan_clk_g4]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The clock muxes pass the functional clocks or the shift clocks, one set at a time, set by test_mode.
set_clock_groups -physically_exclusive -group [get_clocks {clk hclk}] -group [get_clocks scan_clk_g*]

# Crossings between clk and hclk
# The synchronizers and the stable-data handshakes carry every crossing, so each path gets one core period
# without latency and no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Asynchronous resets
# Both resets enter through synchronizers, so they get one core period and no hold check.
set_input_delay 0 -clock clk [get_ports {rst_n hresetn}]
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Bound fanout for the flow alone, so that wide nets such as the 32 write-mask pins of a vector bank get buffer
# trees before timing repair; repair left them as chains of buffers along the SRAM's pins, 550 ps long.
set_max_fanout 16 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set shift [at_mean_arrival scan_clk_g4]

# Load stream, 45% of the period
set load_inputs [get_ports {ld_valid ld_data[*] ld_last}]
set_input_delay {*}$core -max 321.3 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 321.3 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# Waveform stream, 40% of the period
set wave_outputs [get_ports {wf_valid wf_data[*] wf_last}]
set_output_delay {*}$core -max 285.6 $wave_outputs
set_output_delay {*}$core -min 0 $wave_outputs
set_input_delay {*}$core -max 285.6 [get_ports wf_ready]
set_input_delay {*}$core -min 0 [get_ports wf_ready]

# AHB-Lite, 1 ns each way
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Shift paths
# Give every data port a shift-clock delay too, and leave test_mode and scan_en free, so that repair covers
# functional and shift paths. The scan ports carry data in shift mode alone, so they take only their groups' shift
# clocks (the functional mode holds them false). Chains 4t to 4t+3 belong to tile t and its group t/2, chains 32
# to 35 to the top.
set shift_inputs [concat $load_inputs $ahb_inputs [get_ports wf_ready]]
set shift_outputs [concat $wave_outputs $ahb_outputs [get_ports ld_ready]]
set_input_delay {*}$shift -max 5000 -add_delay $shift_inputs
set_input_delay {*}$shift -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift -max 5000 -add_delay $shift_outputs
set_output_delay {*}$shift -min 0 -add_delay $shift_outputs
# scan_en and the scan ports count from the registers that they reach, as in the shift mode's constraints (see
# shift_budgets.tcl); with both corners loaded, each minimum counts from the earlier arrival and each maximum from
# the later. scan_en changes only in a tester period without shift edges, within 1 ns of the latest group's arrival;
# groups 1 to 4 sample it in the period after. These ports have one clock each, so their delays replace those of
# the reading before the tree: with -add_delay the timer would keep the wider of the two windows, and the minimum
# would stay at the clock port's edge.
source [file join [file dirname [info script]] shift_budgets.tcl]
set scan_groups {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4}
shift_input_budget scan_clk_g0 0 1000 [get_ports scan_en] {} [shift_latest_arrivals $scan_groups]
set later_groups [get_clocks {scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $later_groups
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $later_groups
for {set group 0} {$group < 5} {incr group} {
    set first [expr {$group < 4 ? 8 * $group : 32}]
    set last [expr {$group < 4 ? $first + 7 : 35}]
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend scan_inputs scan_in\[$chain\]
        lappend scan_outputs scan_out\[$chain\]
    }
    shift_input_budget scan_clk_g$group 0 5000 [get_ports $scan_inputs]
    shift_output_budget scan_clk_g$group 0 5000 [get_ports $scan_outputs]
}

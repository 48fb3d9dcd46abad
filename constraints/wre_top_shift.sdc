# Top constraints, shift mode

# Clocks
# Each shift group's edge comes 2 ns after the previous group's.
create_clock -name scan_clk_g0 -period 10000 -waveform {0 5000} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 10000 -waveform {2000 7000} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 10000 -waveform {4000 9000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_g3]
create_clock -name scan_clk_g4 -period 10000 -waveform {8000 13000} [get_ports scan_clk_g4]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Select the shift clocks; scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# Hold the core clock still, as in shift; it reaches only the tiles' clock muxes.
set_case_analysis 0 [get_ports clk]

# Asynchronous resets
# Both resets enter through synchronizers, so they get one core period and no hold check.
set_input_delay 0 -clock scan_clk_g4 [get_ports {rst_n hresetn}]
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

# Ports of the top's own logic, on group 4
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk_g4]
set inputs [get_ports {ld_valid ld_data[*] ld_last wf_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
    ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set outputs [get_ports {ld_ready wf_valid wf_data[*] wf_last ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# Scan enable and scan chains
# The scan ports of groups 0 to 3 reach only the tiles' flip-flops, and scan_en reaches every group's; each budget
# counts from the clock's arrival at the registers that the port reaches (see shift_budgets.tcl).
source [file join [file dirname [info script]] shift_budgets.tcl]

# scan_en changes only in a tester period in which no shift clock pulses, within 1 ns of the time at which group 0's
# edge would reach the registers. The window counts from the latest arrival of any group's clock at the registers
# that scan_en reaches, so that none of them sees less of it. Group 0 samples it at its edge one period later,
# which is the default check.
set scan_groups {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4}
shift_input_budget scan_clk_g0 0 1000 [get_ports scan_en] {} [shift_latest_arrivals $scan_groups]
set later_groups [get_clocks {scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4}]
# Check setup at the edge of groups 1 to 4 in the period after the change, since they do not pulse in its own.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $later_groups
# Check hold at their last edge before the change, one period earlier; the netlist simulation asserts the protocol.
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $later_groups

# Chains 4t to 4t+3 belong to tile t and its group t/2, chains 32 to 35 to the top's group 4. Each chain's tester
# data has half the period, counted from its group's registers.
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

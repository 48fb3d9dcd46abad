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

# Scan enable
# scan_en changes only in a tester period in which no shift clock pulses, within 1 ns of the time of group 0's
# edge. Group 0 samples it at its edge one period later, which is the default check.
set first [at_mean_arrival scan_clk_g0]
set_input_delay {*}$first -max 1000 [get_ports scan_en]
set_input_delay {*}$first -min 0 [get_ports scan_en]
set later_groups [get_clocks {scan_clk_g1 scan_clk_g2 scan_clk_g3 scan_clk_g4}]
# Check setup at the edge of groups 1 to 4 in the period after the change, since they do not pulse in its own.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $later_groups
# Check hold at their last edge before the change, one period earlier; the netlist simulation asserts the protocol.
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $later_groups

# Scan chains
# Chains 4t to 4t+3 belong to tile t and its group t/2, chains 32 to 35 to the top's group 4.
for {set chain 0} {$chain < 36} {incr chain} {
    set group [expr {$chain < 32 ? $chain / 8 : 4}]
    set chain_clock [at_mean_arrival scan_clk_g$group]
    set_input_delay {*}$chain_clock -max 5000 [get_ports scan_in[$chain]]
    set_input_delay {*}$chain_clock -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$chain_clock -max 5000 [get_ports scan_out[$chain]]
    set_output_delay {*}$chain_clock -min 0 [get_ports scan_out[$chain]]
}

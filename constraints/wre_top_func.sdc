# Top constraints, functional mode

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Select the core and bus clocks, as in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Hold the tiles' shift clocks still, as in functional operation; they reach only the tiles' clock muxes.
set_case_analysis 0 [get_ports {scan_clk_g0 scan_clk_g1 scan_clk_g2 scan_clk_g3}]
# Hold scan shift off, as in functional operation.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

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

# Scan ports on the core clock
set_input_delay {*}$core -max 357 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 357 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
# scan_en is held at 0 in this mode, and it reaches the scan enable of every scan flip-flop through buffers alone
# (checked on the placed and routed netlists), so no flip-flop takes its scan input and no scan output carries
# data that anything reads. The scan ports are timed in shift mode.
set_false_path -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# Tile constraints, shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Select the shift clock; scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports from and to the spine
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {ins_valid ins_word[*] opd_valid opd_word[*] clk_en rst_n scan_in[*]}]
set outputs [get_ports {res_we[*] res_addr[*] res_half[*] res_data[*] err scan_out[*]}]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# Scan enable
# scan_en changes only in a tester period without shift edges, so it has a whole period to reach every group's
# flip-flops. The tile takes half of it, like its other inputs; the tester and the top's tree take the rest.
set_input_delay {*}$shift -max 5000 [get_ports scan_en]
set_input_delay {*}$shift -min 0 [get_ports scan_en]

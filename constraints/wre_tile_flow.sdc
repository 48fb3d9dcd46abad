# Tile constraints for synthesis and layout

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tile clock mux passes one of the two clocks at a time, set by test_mode.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports from and to the spine
# Give data ports both clocks and leave test_mode and scan_en free, so that repair covers functional and shift paths.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set shift [at_mean_arrival scan_clk]
set inputs [get_ports {ins_valid ins_word[*] opd_valid opd_word[*] clk_en rst_n scan_in[*]}]
set outputs [get_ports {res_we[*] res_addr[*] res_half[*] res_data[*] err scan_out[*]}]
set_input_delay {*}$core -max 357 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 357 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$shift -max 5000 -add_delay $inputs
set_input_delay {*}$shift -min 0 -add_delay $inputs
# Give scan_en its only delay without -add_delay, so that reading this file again after the tree replaces the
# delay from before the tree instead of keeping it beside the new one.
# scan_en changes only in a tester period without shift edges, so it has a whole period to reach every group's
# flip-flops. The tile takes half of it, as in the shift mode's constraints, and the tester and the top's tree take
# the rest.
set_input_delay {*}$shift -max 5000 [get_ports scan_en]
set_input_delay {*}$shift -min 0 [get_ports scan_en]
set_output_delay {*}$shift -max 5000 -add_delay $outputs
set_output_delay {*}$shift -min 0 -add_delay $outputs

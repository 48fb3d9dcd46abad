# Tile constraints for the timing views

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The tile clock mux passes one of the two clocks at a time, set by test_mode.
set_clock_groups -physically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# On-chip variation
# The model writer applies these derates to the model's setup, hold and pulse-width checks only. Its clock-to-output
# arcs and insertion delay stay nominal, because the level above derates a model's delays but not its checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers, loads and uncertainty stay with the level that reads the views. A driving cell here would be counted
# into every arc of the model.

# Top constraints for the timing views

# Clocks
create_clock -name clk -period 714 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name scan_clk_g0 -period 10000 -waveform {0 5000} [get_ports scan_clk_g0]
create_clock -name scan_clk_g1 -period 10000 -waveform {2000 7000} [get_ports scan_clk_g1]
create_clock -name scan_clk_g2 -period 10000 -waveform {4000 9000} [get_ports scan_clk_g2]
create_clock -name scan_clk_g3 -period 10000 -waveform {6000 11000} [get_ports scan_clk_g3]
create_clock -name scan_clk_g4 -period 10000 -waveform {8000 13000} [get_ports scan_clk_g4]

# The clock muxes pass the functional clocks or the shift clocks, one set at a time, set by test_mode.
set_clock_groups -physically_exclusive -group [get_clocks {clk hclk}] -group [get_clocks scan_clk_g*]

# The synchronizers and stable-data handshakes carry every crossing between clk and hclk, which no arc of a
# model can stand for.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks hclk]

# Drivers, loads, uncertainty and derates stay with the level that reads the views. A driving cell here would be
# counted into every arc of the model, and derates would be applied a second time there.

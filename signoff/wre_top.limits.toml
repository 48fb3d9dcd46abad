# Katoomba-WRE top: limits from the specification
kind = "block"
kit = "asap7"
cells = 68000                        # ceiling: twice the estimate of 34,000 cells in the top

[limits]
ir_drop_pct = 1.8                    # top share of 3% at 1.25x the heavier workload (2.4% at 1x; tile 0.6%)

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 4.0      # 4 mW per SRAM
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                    # 1.4 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                      # AHB-Lite fabric, 500 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk_g*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz, five groups 2 ns apart
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "ld_*"                        # load stream, west edge
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "wf_*"                        # waveform stream, east edge
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"                       # AHB-Lite, north edge
modes = ["func"]
input_ns = [0, 1.0]
output_ns = [0, 1.0]

[[goal]]
figure = "bench_level_set_cycles"    # FIGURE level_set_cycles: the 4,096-gate level set of the sustained workload
max = 128                            # 4,096 gates / (8 tiles x 4 lanes)

[[goal]]
figure = "die_area_um2"              # square outline at 60% utilization: 92,664 um2 of cells, taps, tiles and SRAMs at RTL freeze
max = 156200                         # 395 um a side; a smaller content gives a smaller outline at the same 60%

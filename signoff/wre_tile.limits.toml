# Katoomba-WRE gate-evaluation tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                        # ceiling: twice the estimate of 30,000 cells a tile

[limits]
ir_drop_pct = 0.6                    # tile share of 3% at 1.25x the heavier workload (2.4% at 1x; top 1.8%)

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714                    # 1.4 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "die_area_um2"              # near-square outline at 62% utilization: 3,557 um2 of cells and taps at RTL freeze
max = 6100                           # about 78 um a side

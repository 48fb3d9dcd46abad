# Bad input of the overlapping-reset run: the hold enters through core_rst_pre alone, and core_rst does not keep
# itself, so it drops where rst_n's two-stage copy falls one clk edge after hresetn's rises
s/^    core_rst <= core_rst_early | (core_rst & core_rst_hold);$/    core_rst <= core_rst_early;/

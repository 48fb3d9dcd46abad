# Bad input of the overlapping-reset run: release 1.6's core reset, with no hold while rst_n is low
s/^\(  assign core_rst_pre = !(rst_n_synced & hresetn_synced)\) | (core_rst_early & core_rst_hold);$/\1;/
s/^    core_rst <= core_rst_early | (core_rst & core_rst_hold);$/    core_rst <= core_rst_early;/

# Vector banks' write clocks ahead of the tree

# Ask the tree builder to clock the vector banks' write ports ahead of the registers and tiles that feed them.
# Those inputs need 50 ps of hold, and with the banks balanced to their drivers hold repair padded some 5,000 paths
# into them (run R13). The write paths keep enough setup slack to pay for it; read ports stay balanced, because
# a read clock ahead would cut the hold of the read data.
set lead $::env(TOP_SRAM_WRITE_LEAD)
set pins [get_pins u_vstore.u_bank*.u_macro/wclk]
set_clock_latency [expr {-$lead}] $pins
puts "SRAM lead: [llength $pins] write clock pins to lead the registers by $lead ps"

# SRAM with one stuck bit, which the memory BIST simulation must name as vector bank 13.
# Applied to a copy of the vector bank model: add a parameter that holds bit 17 of word 42 at 1.
s/^module fakeregfile_128x64 (/module fakeregfile_128x64 #(parameter bit STUCK = 1'b0) (/
s/^\( *memory\[waddr_in\] <= (memory\[waddr_in\] & ~wmask_in) | (wdata_in & wmask_in)\);/\1 | ((STUCK \&\& waddr_in == 7'd42) ? 64'd1 << 17 : 64'd0);/
# Applied to a copy of the top netlist: set the parameter on vector bank 13 alone.
s/^\( *\)fakeregfile_128x64 \(\\u_vstore\.u_bank13\.u_macro \)/\1fakeregfile_128x64 #(.STUCK(1'b1)) \2/

# Top netlist whose root clock gate has its enable tied low, so that no capture edge passes it; the chain flush
# simulation must find that no flip-flop behind the gate captured.
/^ *ICG[A-Za-z0-9_]* \\u_core_gate\.u_gate\.u_cell /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/

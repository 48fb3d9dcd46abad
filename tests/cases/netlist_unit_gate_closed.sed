# Top netlist whose scheduler job gate has its enable tied low, so that no capture edge passes it; the unit gate
# capture simulation must name the gate.
/^ *ICG[A-Za-z0-9_]* \\u_sched\.u_job_gate\.u_cell /,/;/s/\.ENA([^)]*)/.ENA(1'b0)/

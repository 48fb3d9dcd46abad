# Tile netlist whose err register has its scan enable tied low, which the chain flush simulation must reject.
# The chain still traces, so only the shift itself can find the fault.
/^ *SDFH[A-Za-z0-9_]* \\err\$[A-Za-z0-9_]* /,/;/s/\.SE([^)]*)/.SE(1'b0)/

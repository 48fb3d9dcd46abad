# Tile netlist whose err register is renamed as a spare flip-flop, which the four-state reset simulation must refuse
# to leave out, because its inputs are not tied low and its output is read.
s/^\( *SDFH[A-Za-z0-9_]* \)\\err\$[A-Za-z0-9_]* /\1spare_c900_sdff0 /

# Netlist in which a design inverter is named as a spare cell, which the equivalence check must refuse before its
# proof, because the spare drives a net that the design reads.
# Rename the first unnamed inverter of the synthesized tile.
0,/^\( *\)INVx1_ASAP7_75t_R _[0-9]*_ (/s//\1INVx1_ASAP7_75t_R spare_c900_inv0 (/

# Leave the vector write strobe out of the load unit's reset
/^      load_vmem_write <= 1'b0;$/d

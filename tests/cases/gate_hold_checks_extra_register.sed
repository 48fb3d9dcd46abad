/^  logic \[7:0\]   write_select;$/a\
  logic         write_program;
/^      write_select <= packet_select;$/a\
      write_program <= packet_program;

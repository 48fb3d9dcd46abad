// SRAM access counts of the netlist testbenches

`timescale 1ns/1ps

package wre_net_sram_pkg;

  bit counting = 1'b0;
  int words [string];
  int writes [string];
  int reads [string];
  int written_words [string];
  int read_words [string];
  int unknown [string];

endpackage

// SRAM access probe

`timescale 1ns/1ps

module wre_net_sram_probe #(
  parameter int WORDS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    write_clock,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic                    read_clock,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address
);
  import wre_net_sram_pkg::*;

  string name;
  bit written [WORDS];
  bit was_read [WORDS];

  // Register under the SRAM's own instance name
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 1 - $sformatf(".u_probe").len());
    words[name] = WORDS;
    writes[name] = 0;
    reads[name] = 0;
    written_words[name] = 0;
    read_words[name] = 0;
    unknown[name] = 0;
  end

  always @(posedge write_clock) begin
    if (counting && write_enable !== 1'b0) begin
      if (write_enable !== 1'b1 || $isunknown(write_address)) begin
        unknown[name]++;
      end else begin
        writes[name]++;
        if (!written[write_address]) begin
          written[write_address] = 1'b1;
          written_words[name]++;
        end
      end
    end
  end

  always @(posedge read_clock) begin
    if (counting && read_enable !== 1'b0) begin
      if (read_enable !== 1'b1 || $isunknown(read_address)) begin
        unknown[name]++;
      end else begin
        reads[name]++;
        if (!was_read[read_address]) begin
          was_read[read_address] = 1'b1;
          read_words[name]++;
        end
      end
    end
  end

endmodule

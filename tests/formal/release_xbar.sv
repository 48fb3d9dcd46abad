// Crossbar against release 1.2

module release_xbar
  import wre_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst,
  input  logic [BANKS*BANK_DATA_WIDTH-1:0] bank_read_data,
  input  logic [TILES-1:0]                 xbar_select_valid,
  input  logic [TILES*5-1:0]               xbar_select_bank
);

  logic                            power_up = 1'b1;
  logic                            checking;
  logic [TILES-1:0]                new_opd_valid;
  logic [TILES*BANK_DATA_WIDTH-1:0] new_opd_word;
  logic [TILES-1:0]                old_opd_valid;
  logic [TILES*BANK_DATA_WIDTH-1:0] old_opd_word;

  wre_xbar u_new (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .bank_read_data    (bank_read_data),
    .xbar_select_valid (xbar_select_valid),
    .xbar_select_bank  (xbar_select_bank),
    .tile_opd_valid    (new_opd_valid),
    .tile_opd_word     (new_opd_word)
  );

  rel_wre_xbar u_old (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .bank_read_data    (bank_read_data),
    .xbar_select_valid (xbar_select_valid),
    .xbar_select_bank  (xbar_select_bank),
    .tile_opd_valid    (old_opd_valid),
    .tile_opd_word     (old_opd_word)
  );

  // Start both from one state, in reset
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  assign checking = !power_up;

  always_comb begin
    if (power_up) begin
      assume (core_rst);
`include "power_up.svh"
    end
  end

  // Compare the outputs and every register
  always_comb begin
    if (checking) begin
      assert (new_opd_valid == old_opd_valid);
      assert (new_opd_word == old_opd_word);
`include "registers.svh"
    end
  end

  // Hold the induction to reachable states
  // A half loads a stage only for a select that is also in valid_1, so the select gate is open whenever a half's
  // stage gate is.
  always_comb begin
    if (checking) begin
      assert (((u_new.u_west.load | u_new.u_east.load) & ~u_new.valid_1) == '0);
    end
  end

endmodule

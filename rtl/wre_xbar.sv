// Operand crossbar

module wre_xbar
  import wre_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,
  input  logic [BANKS*BANK_DATA_WIDTH-1:0]  bank_read_data,
  input  logic [TILES-1:0]                  xbar_select_valid,
  input  logic [TILES*5-1:0]                xbar_select_bank,
  output logic [TILES-1:0]                  tile_opd_valid,
  output logic [TILES*BANK_DATA_WIDTH-1:0]  tile_opd_word
);

  localparam int HALF_WIDTH = 8 * BANK_DATA_WIDTH;

  logic [TILES-1:0] west_valid;
  logic [TILES-1:0] east_valid;
  logic [TILES*4-1:0] half_index;
  logic [TILES*BANK_DATA_WIDTH-1:0] west_word;
  logic [TILES*BANK_DATA_WIDTH-1:0] east_word;
  logic [TILES-1:0] valid_1;
  logic [TILES-1:0] east_1;
  logic [TILES-1:0] valid_2;
  logic [TILES-1:0] east_2;
  logic [TILES-1:0] stage_clk;
  logic select_enable;
  logic select_clk;

  // Split each select by half
  // Tiles 0, 1, 4 and 5 (tile bit 1 clear) own the west banks, the others the east banks.
  for (genvar t = 0; t < TILES; t++) begin : g_select
    logic [4:0] select_bank;

    assign select_bank = xbar_select_bank[5*t +: 5];
    assign west_valid[t] = xbar_select_valid[t] & !select_bank[3];
    assign east_valid[t] = xbar_select_valid[t] & select_bank[3];
    assign half_index[4*t +: 4] = {select_bank[4], select_bank[2:0]};
  end

  // Clock the select pipeline and the halves only while a select is on its way, and in reset
  // The east flags stay on clk, because they follow the select bank in every cycle of the evaluation.
  assign select_enable = core_rst | (|xbar_select_valid) | (|valid_1) | (|valid_2) | (|tile_opd_valid);

  wre_clock_gate u_select_gate (
    .clock       (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clock (select_clk)
  );

  // West half: banks 0 to 7 and 16 to 23
  wre_xbar_half u_west (
    .clk            (select_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .bank_read_data ({bank_read_data[16*BANK_DATA_WIDTH +: HALF_WIDTH], bank_read_data[0 +: HALF_WIDTH]}),
    .select_valid   (west_valid),
    .select_index   (half_index),
    .partial_word   (west_word)
  );

  // East half: banks 8 to 15 and 24 to 31
  wre_xbar_half u_east (
    .clk            (select_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .bank_read_data ({bank_read_data[24*BANK_DATA_WIDTH +: HALF_WIDTH], bank_read_data[8*BANK_DATA_WIDTH +: HALF_WIDTH]}),
    .select_valid   (east_valid),
    .select_index   (half_index),
    .partial_word   (east_word)
  );

  // Select pipeline
  always_ff @(posedge select_clk) begin
    if (core_rst) begin
      valid_1 <= '0;
      valid_2 <= '0;
      tile_opd_valid <= '0;
    end else begin
      valid_1 <= xbar_select_valid;
      valid_2 <= valid_1;
      tile_opd_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      east_1[t] <= xbar_select_bank[5*t+3];
    end
    east_2 <= east_1;
  end

  // Select the half for each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [BANK_DATA_WIDTH-1:0] stage_word;

    wre_clock_gate u_stage_gate (
      .clock       (clk),
      .enable      (valid_2[t]),
      .test_enable (scan_en),
      .gated_clock (stage_clk[t])
    );

    always_ff @(posedge stage_clk[t]) begin
      stage_word <= east_2[t] ? east_word[BANK_DATA_WIDTH*t +: BANK_DATA_WIDTH] : west_word[BANK_DATA_WIDTH*t +: BANK_DATA_WIDTH];
    end

    assign tile_opd_word[BANK_DATA_WIDTH*t +: BANK_DATA_WIDTH] = stage_word;
  end

endmodule

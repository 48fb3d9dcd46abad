// Operand crossbar stage of one spine half

module wre_xbar_half
  import wre_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_rst,
  input  logic                              scan_en,
  input  logic [16*BANK_DATA_WIDTH-1:0]     bank_read_data,
  input  logic [TILES-1:0]                  select_valid,
  input  logic [TILES*4-1:0]                select_index,
  output logic [TILES*BANK_DATA_WIDTH-1:0]  partial_word
);

  logic [TILES-1:0] load;
  logic [TILES-1:0][3:0] index;
  logic [TILES-1:0] stage_clk;
  logic [15:0][BANK_DATA_WIDTH-1:0] bank;

  assign bank = bank_read_data;

  // Hold the selects until the bank data arrives
  always_ff @(posedge clk) begin
    if (core_rst) begin
      load <= '0;
    end else begin
      load <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (select_valid[t]) begin
        index[t] <= select_index[4*t +: 4];
      end
    end
  end

  // Select one bank word for each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [15:0] choice;
    logic [BANK_DATA_WIDTH-1:0] selected;
    logic [BANK_DATA_WIDTH-1:0] stage_word;

    // Hold the select at zero while the stage does not load, so that the select logic stays still.
    assign choice = load[t] ? 16'd1 << index[t] : 16'd0;

    always_comb begin
      selected = '0;
      for (int k = 0; k < 16; k++) begin
        selected = selected | (bank[k] & {BANK_DATA_WIDTH{choice[k]}});
      end
    end

    wre_clock_gate u_stage_gate (
      .clock       (clk),
      .enable      (load[t]),
      .test_enable (scan_en),
      .gated_clock (stage_clk[t])
    );

    always_ff @(posedge stage_clk[t]) begin
      stage_word <= selected;
    end

    assign partial_word[BANK_DATA_WIDTH*t +: BANK_DATA_WIDTH] = stage_word;
  end

endmodule

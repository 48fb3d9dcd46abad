// Tile scan chain flush

`timescale 1ns/1ps

module wre_net_chains_tile_tb;
  `include "chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;

  logic scan_clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire [3:0] res_we;
  wire [27:0] res_addr;
  wire [3:0] res_half;
  wire [127:0] res_data;
  wire err;
  logic [CHAIN_COUNT-1:0] done;
  logic [CHAIN_COUNT-1:0] passed;

  // Shift mode, with the functional inputs at rest
  wre_tile dut (
    .clk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .clk_en(1'b0),
    .ins_valid(1'b0),
    .ins_word(256'd0),
    .opd_valid(1'b0),
    .opd_word(64'd0),
    .res_we(res_we),
    .res_addr(res_addr),
    .res_half(res_half),
    .res_data(res_data),
    .err(err),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Scan clock, first edge at 10 ns
  initial begin
    #(SCAN_PERIOD_NS);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2);
    end
  end

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wre_net_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERTS(CHAIN_INVERTS[chain]),
      .CLOCK_NAME("scan_clk")
    ) u_check (
      .scan_clock(scan_clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain])
    );
  end

  // Verdict
  initial begin
    wait (&done);
    if (&passed) begin
      $display("chain flush wre_tile: PASS, %0d of %0d chains at %0.3f ns", CHAIN_COUNT, CHAIN_COUNT, $realtime);
    end else begin
      $error("chain flush wre_tile: FAIL, %0d of %0d chains failed", CHAIN_COUNT - $countones(passed), CHAIN_COUNT);
    end
    $finish;
  end

endmodule

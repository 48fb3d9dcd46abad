// Tile scan chain flush and capture

`timescale 1ns/1ps

module wre_net_chains_tile_tb;
  `include "chains.svh"

  localparam int CHECKED_BITS = 200;
  localparam int QUIET_PERIODS = 1;

  // Return the number of shifts that loads every chain and checks CHECKED_BITS bits of each
  function automatic int shift_count();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest + CHECKED_BITS;
  endfunction

  localparam int SHIFTS = shift_count();

  logic scan_clk;
  logic scan_en;
  logic finished;
  int protocol_violations;
  int enable_changes;
  int shift_edges;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire [3:0] res_we;
  wire [27:0] res_addr;
  wire [3:0] res_half;
  wire [127:0] res_data;
  wire err;
  logic [CHAIN_COUNT-1:0] done;
  logic [CHAIN_COUNT-1:0] passed;

  // Shift mode, with the functional inputs at rest and the root clock gate enabled, so that the capture clocks
  // every flip-flop
  wre_tile dut (
    .clk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(1'b1),
    .clk_en(1'b1),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester: shift, capture and shift again, with scan_en changing only in periods without an edge
  wre_net_scan_tester #(
    .GROUPS(1),
    .QUIET_PERIODS(QUIET_PERIODS),
    .SHIFTS(SHIFTS)
  ) u_tester (
    .scan_clock(scan_clk),
    .scan_en(scan_en),
    .finished(finished)
  );

  wre_net_scan_protocol #(
    .GROUPS(1),
    .LEVEL("wre_tile")
  ) u_protocol (
    .scan_clock(scan_clk),
    .scan_en(scan_en),
    .violations(protocol_violations),
    .changes(enable_changes),
    .edges(shift_edges)
  );

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wre_net_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERTS(CHAIN_INVERTS[chain]),
      .CHECKED_BITS(CHECKED_BITS),
      .CLOCK_NAME("scan_clk")
    ) u_check (
      .scan_clock(scan_clk),
      .scan_en(scan_en),
      .finished(finished),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain])
    );
  end

  // Verdict
  initial begin
    wait (finished && &done);
    if (protocol_violations == 0) begin
      $display("scan protocol wre_tile: PASS, %0d changes of scan_en, %0d shift and capture edges", enable_changes,
               shift_edges);
    end else begin
      $error("scan protocol wre_tile: FAIL, %0d violations", protocol_violations);
    end
    if (!(&passed)) begin
      $error("chain flush wre_tile: FAIL, %0d of %0d chains failed", CHAIN_COUNT - $countones(passed), CHAIN_COUNT);
    end else if (protocol_violations != 0) begin
      $error("chain flush wre_tile: FAIL, every chain passed but the stimulus broke the scan protocol");
    end else begin
      $display("chain flush wre_tile: PASS, %0d of %0d chains at %0.3f ns", CHAIN_COUNT, CHAIN_COUNT, $realtime);
    end
    $finish;
  end

endmodule

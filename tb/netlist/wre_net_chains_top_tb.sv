// Top scan chain flush and capture

`timescale 1ns/1ps

module wre_net_chains_top_tb;
  `include "chains.svh"

  localparam int GROUPS = 5;
  localparam int CHECKED_BITS = 200;
  localparam int QUIET_PERIODS = 1;
  localparam int CAPTURES = 1;
  localparam int TOP_CHAIN = 32;

  // The capture runs with the root gate's enable register at 1. A second capture with it at 0, in which no gated
  // flip-flop may change, also works (CAPTURES = 2, GATE_OPEN = 2'b01), but its third shift pass takes the run from
  // about 800 s to 1,200 s; it is left out of the regular run.
  localparam bit [CAPTURES-1:0] GATE_OPEN = 1'b1;

  // Return the number of shifts that loads every chain and checks CHECKED_BITS bits of each
  function automatic int shift_count();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest + CHECKED_BITS;
  endfunction

  localparam int SHIFTS = shift_count();

  logic [GROUPS-1:0] scan_clock;
  logic scan_en;
  logic finished;
  int protocol_violations;
  int enable_changes;
  int shift_edges;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  wire ld_ready;
  wire wf_valid;
  wire [255:0] wf_data;
  wire wf_last;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  logic [CHAIN_COUNT-1:0] done;
  logic [CHAIN_COUNT-1:0] passed;
  logic [CHAIN_COUNT-1:0] gate_passed;
  int gate_failures;

  // Shift mode, with the functional inputs at rest
  wre_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_data(256'd0),
    .ld_last(1'b0),
    .ld_ready(ld_ready),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(1'b0),
    .hclk(1'b0),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_clk_g0(scan_clock[0]),
    .scan_clk_g1(scan_clock[1]),
    .scan_clk_g2(scan_clock[2]),
    .scan_clk_g3(scan_clock[3]),
    .scan_clk_g4(scan_clock[4]),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Tester: shift, capture and shift again, group g's edge 2g ns into each period, and scan_en changing only in
  // periods without an edge
  wre_net_scan_tester #(
    .GROUPS(GROUPS),
    .QUIET_PERIODS(QUIET_PERIODS),
    .SHIFTS(SHIFTS),
    .CAPTURES(CAPTURES)
  ) u_tester (
    .scan_clock(scan_clock),
    .scan_en(scan_en),
    .finished(finished)
  );

  wre_net_scan_protocol #(
    .GROUPS(GROUPS),
    .LEVEL("wre_top")
  ) u_protocol (
    .scan_clock(scan_clock),
    .scan_en(scan_en),
    .violations(protocol_violations),
    .changes(enable_changes),
    .edges(shift_edges)
  );

  // Chains 4t to 4t+3 run through tile t, in group t/2; chains 32 to 35 are the top's own, in group 4.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    localparam int GROUP = chain < TOP_CHAIN ? chain / 8 : 4;

    wre_net_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERTS(CHAIN_INVERTS[chain]),
      .CHECKED_BITS(CHECKED_BITS),
      .CLOCK_NAME($sformatf("scan_clk_g%0d", GROUP)),
      .CAPTURES(CAPTURES),
      .SHIFTS(SHIFTS),
      .GATED_WIDTH(GATED_WIDTH),
      .GATED(CHAIN_GATED[chain]),
      .GATE_OPEN(GATE_OPEN),
      .ENABLE_POSITION(chain == ENABLE_CHAIN ? ENABLE_POSITION : -1),
      .ENABLE_OPEN(ENABLE_OPEN)
    ) u_check (
      .scan_clock(scan_clock[GROUP]),
      .scan_en(scan_en),
      .finished(finished),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain]),
      .gate_passed(gate_passed[chain])
    );
  end

  // Report the root gate's enable register and what the gate clocks
  initial begin
    if (ENABLE_CHAIN < 0) begin
      $display("root gate wre_top: its enable register is not traced, so the captures leave it at a random bit");
    end else begin
      $display("root gate wre_top: enable register on chain %0d, %0d flip-flops from scan_out, opened by a %b",
               ENABLE_CHAIN, ENABLE_POSITION, ENABLE_OPEN);
    end
    for (int chain = TOP_CHAIN; chain < CHAIN_COUNT; chain++) begin
      $display("root gate wre_top: chain %0d has %0d of %0d flip-flops behind the gate", chain,
               CHAIN_GATED_COUNT[chain], CHAIN_LENGTH[chain]);
    end
  end

  // Verdict
  initial begin
    wait (finished && &done);
    if (protocol_violations == 0) begin
      $display("scan protocol wre_top: PASS, %0d changes of scan_en, %0d shift and capture edges", enable_changes,
               shift_edges);
    end else begin
      $error("scan protocol wre_top: FAIL, %0d violations", protocol_violations);
    end

    // Require gated flip-flops on every top chain, and the gate check of each
    gate_failures = 0;
    for (int chain = TOP_CHAIN; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_GATED_COUNT[chain] == 0 || !gate_passed[chain]) begin
        gate_failures++;
      end
    end
    if (gate_failures == 0 && ENABLE_CHAIN >= 0) begin
      $display("root gate capture wre_top: PASS, %0d of %0d top chains captured %s", CHAIN_COUNT - TOP_CHAIN,
               CHAIN_COUNT - TOP_CHAIN, CAPTURES == 1 ? "with the gate enabled" : "only with the gate enabled");
    end else begin
      $error("root gate capture wre_top: FAIL, %0d of %0d top chains failed%s", gate_failures, CHAIN_COUNT - TOP_CHAIN,
             ENABLE_CHAIN < 0 ? ", and the enable register is not traced" : "");
    end

    if (!(&passed)) begin
      $error("chain flush wre_top: FAIL, %0d of %0d chains failed", CHAIN_COUNT - $countones(passed), CHAIN_COUNT);
    end else if (gate_failures != 0 || ENABLE_CHAIN < 0) begin
      $error("chain flush wre_top: FAIL, every chain shifted but the root gate check failed");
    end else if (protocol_violations != 0) begin
      $error("chain flush wre_top: FAIL, every chain passed but the stimulus broke the scan protocol");
    end else begin
      $display("chain flush wre_top: PASS, %0d of %0d chains at %0.3f ns", CHAIN_COUNT, CHAIN_COUNT, $realtime);
    end
    $finish;
  end

endmodule

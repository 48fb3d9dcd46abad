// Top scan chain flush

`timescale 1ns/1ps

module wre_net_chains_top_tb;
  `include "chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real GROUP_STAGGER_NS = 2.0;
  localparam int GROUPS = 5;

  logic [GROUPS-1:0] scan_clock = '0;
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Group clocks, each rising 2 ns after the one before, group 0 first at 10 ns
  for (genvar group = 0; group < GROUPS; group++) begin : g_clock
    initial begin
      #(SCAN_PERIOD_NS + group * GROUP_STAGGER_NS);
      forever begin
        scan_clock[group] = 1'b1;
        #(SCAN_PERIOD_NS / 2);
        scan_clock[group] = 1'b0;
        #(SCAN_PERIOD_NS / 2);
      end
    end
  end

  // Chains 4t to 4t+3 run through tile t, in group t/2; chains 32 to 35 are the top's own, in group 4.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    localparam int GROUP = chain < 32 ? chain / 8 : 4;

    wre_net_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain]),
      .INVERTS(CHAIN_INVERTS[chain]),
      .CLOCK_NAME($sformatf("scan_clk_g%0d", GROUP))
    ) u_check (
      .scan_clock(scan_clock[GROUP]),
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
      $display("chain flush wre_top: PASS, %0d of %0d chains at %0.3f ns", CHAIN_COUNT, CHAIN_COUNT, $realtime);
    end else begin
      $error("chain flush wre_top: FAIL, %0d of %0d chains failed", CHAIN_COUNT - $countones(passed), CHAIN_COUNT);
    end
    $finish;
  end

endmodule

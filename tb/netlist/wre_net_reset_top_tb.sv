// Top four-state reset

`timescale 1ns/1ps

module wre_net_reset_top_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 24.0;
  localparam int IDLE_CYCLES = 840;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire ld_ready;
  wire wf_valid;
  wire [255:0] wf_data;
  wire wf_last;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [35:0] scan_out;
  string resets = "both";
  bit checking = 1'b0;
  int cycle = 0;
  int hclk_cycle = 0;
  int unknown_cycles [string];

  // The inputs that qualify a transfer are idle, and the data that they qualify is unknown.
  wre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(1'b0),
    .ld_data({256{1'bx}}),
    .ld_last(1'bx),
    .ld_ready(ld_ready),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr({12{1'bx}}),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'bx),
    .ahb_hsize({3{1'bx}}),
    .ahb_hburst({3{1'bx}}),
    .ahb_hprot({4{1'bx}}),
    .ahb_hmastlock(1'bx),
    .ahb_hwdata({32{1'bx}}),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_clk_g0(1'b0),
    .scan_clk_g1(1'b0),
    .scan_clk_g2(1'b0),
    .scan_clk_g3(1'b0),
    .scan_clk_g4(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({36{1'bx}}),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #(0.31);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = !hclk;
    end
  end

  // Count the cycles in which an output is unknown, and print its first one
  function automatic void check_known(string name, bit unknown, string value, int at_cycle);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      $display("%0.3f ns: cycle %0d of its clock after reset: %s is %s", $realtime, at_cycle, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  // Sample the control outputs between the edges of their own clock
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known("ld_ready", $isunknown(ld_ready), $sformatf("%b", ld_ready), cycle);
      check_known("wf_valid", $isunknown(wf_valid), $sformatf("%b", wf_valid), cycle);
      check_known("wf_last", $isunknown(wf_last), $sformatf("%b", wf_last), cycle);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycle++;
      check_known("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout), hclk_cycle);
      check_known("ahb_hresp", $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp), hclk_cycle);
      check_known("ahb_irq", $isunknown(ahb_irq), $sformatf("%b", ahb_irq), hclk_cycle);
    end
  end

  initial begin
    string failed;

    // Apply both resets, or hresetn alone, which clears every unit as well
    void'($value$plusargs("resets=%s", resets));
    if (resets == "hresetn") begin
      rst_n = 1'b1;
    end else if (resets != "both") begin
      $fatal(1, "reset-x wre_top: +resets=%s is neither both nor hresetn", resets);
    end
    $display("reset-x wre_top: every register and SRAM starts unknown, %s low for %0.1f ns",
             resets == "both" ? "rst_n and hresetn" : "hresetn", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns: resets high", $realtime);

    // Idle, core clock running and no job
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("%0.3f ns: %0d clk and %0d hclk cycles idle", $realtime, cycle, hclk_cycle);

    foreach (unknown_cycles[name]) begin
      failed = {failed, failed.len() ? ", " : "", $sformatf("%s in %0d cycles", name, unknown_cycles[name])};
    end
    if (unknown_cycles.num() == 0) begin
      $display("reset-x wre_top: PASS, every control output known in %0d clk and %0d hclk cycles after reset",
               cycle, hclk_cycle);
    end else begin
      $error("reset-x wre_top: FAIL, unknown after reset: %s", failed);
    end
    $finish;
  end

endmodule

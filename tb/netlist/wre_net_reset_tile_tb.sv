// Tile four-state reset

`timescale 1ns/1ps

module wre_net_reset_tile_tb;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b0;
  wire [3:0] res_we;
  wire [27:0] res_addr;
  wire [3:0] res_half;
  wire [127:0] res_data;
  wire err;
  wire [3:0] scan_out;
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles [string];

  // Data inputs stay unknown throughout, as the words of a top that has not loaded a program.
  wre_tile dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .ins_valid(1'b0),
    .ins_word({256{1'bx}}),
    .opd_valid(1'b0),
    .opd_word({64{1'bx}}),
    .res_we(res_we),
    .res_addr(res_addr),
    .res_half(res_half),
    .res_data(res_data),
    .err(err),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({4{1'bx}}),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Count the cycles in which an output is unknown, and print its first one
  function automatic void check_known(string name, bit unknown, string value);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      $display("%0.3f ns: cycle %0d after reset: %s is %s", $realtime, cycle, name, value);
    end
    unknown_cycles[name]++;
  endfunction

  // Sample the control outputs between edges
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known("res_we", $isunknown(res_we), $sformatf("%b", res_we));
      check_known("err", $isunknown(err), $sformatf("%b", err));
    end
  end

  initial begin
    string failed;

    $display("reset-x wre_tile: every register starts unknown, rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns: rst_n high", $realtime);

    // Idle with the root gate closed
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("%0.3f ns: %0d idle cycles with clk_en low", $realtime, IDLE_CYCLES);

    // Clock running, nothing issued
    #(DRIVE_NS);
    clk_en = 1'b1;
    repeat (WAIT_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("%0.3f ns: %0d cycles with clk_en high and nothing issued", $realtime, WAIT_CYCLES);

    foreach (unknown_cycles[name]) begin
      failed = {failed, failed.len() ? ", " : "", $sformatf("%s in %0d cycles", name, unknown_cycles[name])};
    end
    if (unknown_cycles.num() == 0) begin
      $display("reset-x wre_tile: PASS, res_we and err known in all %0d cycles after reset", cycle);
    end else begin
      $error("reset-x wre_tile: FAIL, unknown after reset: %s of %0d", failed, cycle);
    end
    $finish;
  end

endmodule

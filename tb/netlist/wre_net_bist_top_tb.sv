// Top memory BIST on the netlist

`timescale 1ns/1ps

module wre_net_bist_top_tb;
  import wre_tb_pkg::*;

  localparam real CLK_PERIOD_NS = 0.714;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 24.0;
  localparam real BIST_TIMEOUT_NS = 30000.0;
  localparam int SRAMS = 40;

  // Registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_BIST_FAIL_LOW = 12'h040;
  localparam bit [11:0] REG_BIST_FAIL_HIGH = 12'h044;
  localparam bit [31:0] ID_VALUE = 32'h5752_4501;
  localparam int CTRL_BIST_START = 1;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_BIST_FAIL = 12;
  localparam int IRQ_BIST_DONE = 1;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Ports
  wire ld_ready;
  wire wf_valid;
  wire [255:0] wf_data;
  wire wf_last;
  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire ahb_hmastlock;
  wire [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [35:0] scan_out;

  wre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(1'b0),
    .ld_data(256'd0),
    .ld_last(1'b0),
    .ld_ready(ld_ready),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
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
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  wre_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // Count every SRAM access while BIST runs
  bind fakeram7_256x256 wre_net_sram_probe #(
    .WORDS(256),
    .ADDRESS_BITS(8)
  ) u_probe (
    .write_clock(clk),
    .write_enable(ce_in & we_in),
    .write_address(addr_in),
    .read_clock(clk),
    .read_enable(ce_in & !we_in),
    .read_address(addr_in)
  );

  bind fakeregfile_128x64 wre_net_sram_probe #(
    .WORDS(128),
    .ADDRESS_BITS(7)
  ) u_probe (
    .write_clock(wclk),
    .write_enable(wen_in),
    .write_address(waddr_in),
    .read_clock(rclk),
    .read_enable(ren_in),
    .read_address(raddr_in)
  );

  // Clocks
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

  // Name the SRAM of a fail bit, as the register map numbers them
  function automatic string sram_name(int index);
    if (index < 8) begin
      return $sformatf("instruction bank of tile %0d", index);
    end
    return $sformatf("vector bank %0d", index - 8);
  endfunction

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit response;
    u_ahb.transfer(1'b0, address, 3'd2, 32'd0, data, response);
    if (response) fail($sformatf("read of 0x%03h: ERROR response", address));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit response;
    u_ahb.transfer(1'b1, address, 3'd2, data, unused, response);
    if (response) fail($sformatf("write of 0x%08h to 0x%03h: ERROR response", data, address));
  endtask

  // Check the access counts of every SRAM: a March C- element pair writes and reads each word five times.
  function automatic int check_coverage();
    int tested = 0;
    foreach (wre_net_sram_pkg::words[name]) begin
      int size = wre_net_sram_pkg::words[name];
      if (wre_net_sram_pkg::written_words[name] == size && wre_net_sram_pkg::read_words[name] == size
          && wre_net_sram_pkg::writes[name] == 5 * size && wre_net_sram_pkg::reads[name] == 5 * size
          && wre_net_sram_pkg::unknown[name] == 0) begin
        tested++;
      end else begin
        fail($sformatf("%s: %0d writes to %0d of %0d words, %0d reads of %0d words, %0d unknown accesses", name,
                       wre_net_sram_pkg::writes[name], wre_net_sram_pkg::written_words[name], size,
                       wre_net_sram_pkg::reads[name], wre_net_sram_pkg::read_words[name],
                       wre_net_sram_pkg::unknown[name]));
      end
    end
    if (wre_net_sram_pkg::words.num() != SRAMS) begin
      fail($sformatf("%0d SRAMs found in the netlist, expected %0d", wre_net_sram_pkg::words.num(), SRAMS));
    end
    return tested;
  endfunction

  initial begin
    bit [31:0] data;
    bit [31:0] fail_low;
    bit [31:0] fail_high;
    bit [39:0] fail_bits;
    real started;
    int tries;
    int tested;

    // Both resets together, at their minimum length
    note("rst_n and hresetn low");
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    note("rst_n and hresetn high");
    u_ahb.cycle();
    u_ahb.cycle();
    u_ahb.checking = 1'b1;

    // Wait for the core to leave reset
    tries = 0;
    do begin
      read_register(REG_STATUS, data);
      tries++;
    end while (data[STATUS_CORE_RESET] !== 1'b0 && tries < 100);
    if (data[STATUS_CORE_RESET] !== 1'b0) fail("CORE_RESET still set after 100 reads of STATUS");
    read_register(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    note($sformatf("core out of reset, ID 0x%08h", data));

    // Start BIST
    write_register(REG_IRQ_ENABLE, 32'd1 << IRQ_BIST_DONE);
    wre_net_sram_pkg::counting = 1'b1;
    write_register(REG_CTRL, 32'd1 << CTRL_BIST_START);
    started = $realtime;
    read_register(REG_STATUS, data);
    note($sformatf("BIST started, STATUS 0x%08h", data));

    // Wait for BIST_DONE on the interrupt
    fork
      wait (ahb_irq === 1'b1);
      #(BIST_TIMEOUT_NS);
    join_any
    disable fork;
    wre_net_sram_pkg::counting = 1'b0;
    if (ahb_irq !== 1'b1) begin
      fail($sformatf("no interrupt within %0.0f ns of BIST_START", BIST_TIMEOUT_NS));
    end else begin
      note($sformatf("interrupt after %0.1f ns (%0d core cycles)", $realtime - started,
                     int'(($realtime - started) / CLK_PERIOD_NS)));
    end

    // Status and fail registers
    u_ahb.cycle();
    read_register(REG_IRQ_STATUS, data);
    if (data[IRQ_BIST_DONE] !== 1'b1) fail($sformatf("IRQ_STATUS 0x%08h has no BIST_DONE", data));
    read_register(REG_STATUS, data);
    if (data[STATUS_BIST_BUSY] !== 1'b0) fail($sformatf("STATUS 0x%08h: BIST_BUSY still set", data));
    read_register(REG_BIST_FAIL_LOW, fail_low);
    read_register(REG_BIST_FAIL_HIGH, fail_high);
    note($sformatf("STATUS 0x%08h, BIST_FAIL_LOW 0x%08h, BIST_FAIL_HIGH 0x%08h", data, fail_low, fail_high));
    fail_bits = {fail_high[7:0], fail_low};
    if ($isunknown(fail_bits)) fail("BIST fail registers hold unknown bits");
    for (int index = 0; index < SRAMS; index++) begin
      if (fail_bits[index] !== 1'b0) fail($sformatf("BIST_FAIL names the %s", sram_name(index)));
    end
    if (data[STATUS_BIST_FAIL] !== (|fail_bits)) begin
      fail($sformatf("STATUS BIST_FAIL is %b with fail bits 0x%010h", data[STATUS_BIST_FAIL], fail_bits));
    end

    // Every SRAM tested
    tested = check_coverage();
    note($sformatf("%0d of %0d SRAMs saw every word written and read five times", tested, SRAMS));

    if (errors == 0) begin
      $display("memory BIST wre_top: PASS, %0d of %0d SRAMs tested, none failed", tested, SRAMS);
    end else begin
      $error("memory BIST wre_top: FAIL, %0d checks failed, %0d SRAMs named in BIST_FAIL", errors, $countones(fail_bits));
    end
    $finish;
  end

endmodule

// Top against release 1.2, with the units proved alone as boxes

module release_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic         ld_last,
  input  logic         wf_ready,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic [35:0]  scan_in
);

  logic         power_up = 1'b1;
  logic         checking;
  logic [2:0]   core_reset_age = 3'd0;
  logic         idle;

  logic         new_ld_ready;
  logic         new_wf_valid;
  logic [255:0] new_wf_data;
  logic         new_wf_last;
  logic         new_hreadyout;
  logic         new_hresp;
  logic [31:0]  new_hrdata;
  logic         new_irq;
  logic [35:0]  new_scan_out;

  logic         old_ld_ready;
  logic         old_wf_valid;
  logic [255:0] old_wf_data;
  logic         old_wf_last;
  logic         old_hreadyout;
  logic         old_hresp;
  logic [31:0]  old_hrdata;
  logic         old_irq;
  logic [35:0]  old_scan_out;

  // Functional mode: one clock for both domains
  // The AHB clock reaches only the AHB unit and the crossings, which are boxes here, and the synchronizers that
  // feed them, which the two releases share.
  wre_top u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (new_ld_ready),
    .wf_valid      (new_wf_valid),
    .wf_data       (new_wf_data),
    .wf_last       (new_wf_last),
    .wf_ready      (wf_ready),
    .hclk          (clk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (new_hreadyout),
    .ahb_hresp     (new_hresp),
    .ahb_hrdata    (new_hrdata),
    .ahb_irq       (new_irq),
    .scan_clk_g0   (clk),
    .scan_clk_g1   (clk),
    .scan_clk_g2   (clk),
    .scan_clk_g3   (clk),
    .scan_clk_g4   (clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  rel_wre_top u_old (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (old_ld_ready),
    .wf_valid      (old_wf_valid),
    .wf_data       (old_wf_data),
    .wf_last       (old_wf_last),
    .wf_ready      (wf_ready),
    .hclk          (clk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (old_hreadyout),
    .ahb_hresp     (old_hresp),
    .ahb_hrdata    (old_hrdata),
    .ahb_irq       (old_irq),
    .scan_clk_g0   (clk),
    .scan_clk_g1   (clk),
    .scan_clk_g2   (clk),
    .scan_clk_g3   (clk),
    .scan_clk_g4   (clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (old_scan_out)
  );

  // Start both from one state, with the core in reset and its clock gate open
  // Each reset of the core lasts at least eight cycles, a third of the 24 ns that the specification asks of rst_n
  // and hresetn, which the synchronizers pass on unshortened. core_reset_age counts the edges of the reset so far.
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (!u_new.core_rst) begin
      core_reset_age <= 3'd0;
    end else if (core_reset_age != 3'd7) begin
      core_reset_age <= core_reset_age + 3'd1;
    end
  end

  assign checking = !power_up;

  always_comb begin
    if (power_up) begin
      assume (u_new.core_rst);
      assume (u_new.core_rst_early);
      assume (u_new.u_core_gate.clock_on);
`include "power_up.svh"
    end
    if (u_new.core_rst && core_reset_age < 3'd7) begin
      assume (u_new.core_rst_early);
    end
  end

  // Compare the outputs and every register
  always_comb begin
    if (checking) begin
      assert (new_ld_ready == old_ld_ready);
      assert (new_wf_valid == old_wf_valid);
      assert (new_wf_data == old_wf_data);
      assert (new_wf_last == old_wf_last);
      assert (new_hreadyout == old_hreadyout);
      assert (new_hresp == old_hresp);
      assert (new_hrdata == old_hrdata);
      assert (new_irq == old_irq);
      assert (new_scan_out == old_scan_out);
`include "registers.svh"
    end
  end

  // Hold the induction to reachable states
  // The core gate is open in reset. The load unit's framing never takes its fourth code, a packet in progress has
  // a one-hot tile, and every write strobe goes with the select of its tile, so that the isolation passes the
  // written tile's data.
  always_comb begin
    if (checking && u_new.core_rst) begin
      assert (core_reset_age == 3'd0 || u_new.u_core_gate.clock_on);
    end
    if (checking && u_new.core_rst && core_reset_age >= 3'd2) begin
      assert (u_new.u_load.state == 2'd0 && !u_new.u_load.count_step);
      assert (u_new.u_load.load_imem_write == '0 && !u_new.u_load.load_vmem_write);
    end
    if (checking && !u_new.core_rst) begin
      assert (u_new.u_load.state != 2'd3);
      assert (!u_new.u_load.count_step || u_new.u_load.load_vmem_write || (|u_new.u_load.load_imem_write));
      assert (u_new.u_load.state != 2'd2 || u_new.u_load.packet_select == 8'd1 << u_new.u_load.packet_tile);
      assert (u_new.u_load.load_imem_write == '0 || u_new.u_load.load_imem_write == u_new.load_select);
      assert (!u_new.u_load.load_vmem_write || u_new.load_select == 8'd1 << u_new.load_vmem_tile);
      assert (!u_new.u_load.load_vmem_write || u_new.u_load.load_imem_write == '0);
    end
  end

  // BIST between runs: the sequencer waits at its start, and every strobe, stage and flag on the way to the SRAMs
  // and back is low. A run drains this pipeline in the seven cycles before its done strobe.
  assign idle = !u_new.u_mbist.bist_active && !u_new.u_mbist.bist_done;

  // Reset: the second edge of a reset passes the root gate and clears the unit, and each further edge clears one
  // stage more.
  function automatic logic settled(input logic [2:0] drain_limit, input logic [2:0] reset_edges);
    if (u_new.core_rst) begin
      return core_reset_age >= reset_edges;
    end
    return idle || u_new.u_mbist.bist_done || (u_new.u_mbist.drain != 3'd0 && u_new.u_mbist.drain <= drain_limit);
  endfunction

  always_comb begin
    if (checking && !u_new.core_rst) begin
      assert (u_new.u_mbist.bist_active || u_new.u_mbist.drain == 3'd0);
      assert (!u_new.u_mbist.bist_active || u_new.u_mbist.running || u_new.u_mbist.drain != 3'd0);
      assert (!u_new.u_mbist.running || u_new.u_mbist.bist_active);
      assert (!u_new.u_mbist.running || u_new.u_mbist.drain == 3'd0);
      assert (!u_new.u_mbist.bist_done || u_new.u_mbist.drain == 3'd0);
      if (idle) begin
        assert (u_new.tile_bist_active == '0);
      end
      if (u_new.u_mbist.bist_done || u_new.u_mbist.drain != 3'd0) begin
        assert (u_new.tile_bist_active == '1);
      end
    end
    if (checking && u_new.core_rst && core_reset_age >= 3'd2) begin
      assert (!u_new.u_mbist.bist_active && !u_new.u_mbist.bist_done && u_new.u_mbist.drain == 3'd0);
      assert (u_new.u_mbist.error_seen == '0 && u_new.tile_bist_active == '0);
    end
    if (checking) begin
      if (settled(3'd7, 3'd2)) begin
        assert (!u_new.u_mbist.running && u_new.u_mbist.group == 2'd0 && u_new.u_mbist.element == 3'd0);
        assert (u_new.u_mbist.address == 8'd0 && !u_new.u_mbist.second);
      end
      if (settled(3'd6, 3'd2)) begin
        assert (u_new.u_mbist.bist_imem_read == '0 && u_new.u_mbist.bist_imem_write == '0);
      end
      if (settled(3'd6, 3'd3)) begin
        assert (u_new.u_mbist.bist_address == 8'd0 && !u_new.u_mbist.bist_data && !u_new.u_mbist.read_expect);
      end
      if (settled(3'd5, 3'd2)) begin
        assert (u_new.u_mbist.bist_imem_check == '0 && u_new.u_mbist.bist_vmem_check == '0);
        assert (u_new.tile_bist_read == '0 && u_new.tile_bist_write == '0);
      end
      if (settled(3'd5, 3'd4)) begin
        assert (!u_new.u_mbist.bist_expect);
        assert (u_new.tile_bist_data == '0 && u_new.tile_bist_address == '0);
      end
      if (settled(3'd4, 3'd2)) begin
        assert (u_new.tile_bist_imem_check == '0 && u_new.tile_bist_vmem_check == '0);
      end
      if (settled(3'd4, 3'd5)) begin
        assert (u_new.tile_bist_expect == '0);
      end
      if (settled(3'd3, 3'd3)) begin
`define IMEM_FLAGS(bank) assert (u_new.u_imem``bank.group_error == '0);
`define VMEM_FLAGS(bank) assert (u_new.u_vstore.u_bank``bank.half_error == '0);
        `IMEM_FLAGS(0) `IMEM_FLAGS(1) `IMEM_FLAGS(2) `IMEM_FLAGS(3)
        `IMEM_FLAGS(4) `IMEM_FLAGS(5) `IMEM_FLAGS(6) `IMEM_FLAGS(7)
        `VMEM_FLAGS(0) `VMEM_FLAGS(1) `VMEM_FLAGS(2) `VMEM_FLAGS(3) `VMEM_FLAGS(4) `VMEM_FLAGS(5)
        `VMEM_FLAGS(6) `VMEM_FLAGS(7) `VMEM_FLAGS(8) `VMEM_FLAGS(9) `VMEM_FLAGS(10) `VMEM_FLAGS(11)
        `VMEM_FLAGS(12) `VMEM_FLAGS(13) `VMEM_FLAGS(14) `VMEM_FLAGS(15) `VMEM_FLAGS(16) `VMEM_FLAGS(17)
        `VMEM_FLAGS(18) `VMEM_FLAGS(19) `VMEM_FLAGS(20) `VMEM_FLAGS(21) `VMEM_FLAGS(22) `VMEM_FLAGS(23)
        `VMEM_FLAGS(24) `VMEM_FLAGS(25) `VMEM_FLAGS(26) `VMEM_FLAGS(27) `VMEM_FLAGS(28) `VMEM_FLAGS(29)
        `VMEM_FLAGS(30) `VMEM_FLAGS(31)
      end
      if (settled(3'd2, 3'd4)) begin
        assert (u_new.bist_error == '0);
      end
      if (settled(3'd1, 3'd2)) begin
        assert (u_new.u_mbist.error_seen == '0);
      end
    end
  end

endmodule

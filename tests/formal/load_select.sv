// Load data isolation select

module load_select (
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

  localparam logic [1:0] KIND_PROGRAM = 2'd1;
  localparam logic [1:0] KIND_VECTORS = 2'd2;

  logic         power_up = 1'b1;
  logic         checking;
  logic         reset_done = 1'b0;
  logic [2:0]   core_reset_age = 3'd0;
  logic         ld_ready;
  logic         accept;

  // Reference packet framing, from the port register's beats
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_last;
  logic         expect_header;
  logic         packet_open;
  logic         packet_program;
  logic [2:0]   packet_tile;
  logic         header;

  // Reference of each write, one edge after its beat
  logic         write_expected;
  logic         write_program;
  logic [2:0]   write_tile;
  logic [255:0] write_data;
  logic         write_seen = 1'b0;

  // Bank writes of the load unit, by tile
  logic [7:0]   tile_written;

  function automatic logic one_hot(input logic [7:0] value);
    return value != 8'd0 && (value & (value - 8'd1)) == 8'd0;
  endfunction

  wre_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (ld_ready),
    .wf_valid      (),
    .wf_data       (),
    .wf_last       (),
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
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .scan_clk_g0   (clk),
    .scan_clk_g1   (clk),
    .scan_clk_g2   (clk),
    .scan_clk_g3   (clk),
    .scan_clk_g4   (clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // Start with the core in reset and its clock gate open
  // Each reset of the core lasts at least eight cycles, a third of the 24 ns that the specification asks of rst_n
  // and hresetn. core_reset_age counts the edges of the reset so far.
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (!u_top.core_rst) begin
      core_reset_age <= 3'd0;
    end else if (core_reset_age != 3'd7) begin
      core_reset_age <= core_reset_age + 3'd1;
    end
  end

  assign checking = !power_up;

  always_comb begin
    if (power_up) begin
      assume (u_top.core_rst);
      assume (u_top.core_rst_early);
      assume (u_top.u_core_gate.clock_on);
    end
    if (u_top.core_rst && core_reset_age < 3'd7) begin
      assume (u_top.core_rst_early);
    end
  end

  // Mark the first reset edge, which passes the open gate
  always_ff @(posedge u_top.core_clock_gated) begin
    if (u_top.core_rst) begin
      reset_done <= 1'b1;
    end
  end

  // Copy each accepted beat, as the load unit's port register does
  assign accept = ld_valid & ld_ready;

  always_ff @(posedge u_top.core_clock_gated) begin
    port_valid <= accept && !u_top.core_rst;
    if (accept) begin
      port_data <= ld_data;
      port_last <= ld_last;
    end
  end

  // Follow the packets: after a reset every beat up to ld_last is dropped, and the beat after a last beat is a
  // header. A header of program or vector words that is not itself a last beat opens a packet.
  assign header = port_valid && expect_header;

  always_ff @(posedge u_top.core_clock_gated) begin
    if (u_top.core_rst) begin
      expect_header <= 1'b0;
      packet_open <= 1'b0;
    end else if (port_valid) begin
      expect_header <= port_last;
      if (header) begin
        packet_open <= !port_last && (port_data[1:0] == KIND_PROGRAM || port_data[1:0] == KIND_VECTORS);
        packet_program <= port_data[1:0] == KIND_PROGRAM;
        packet_tile <= port_data[4:2];
      end else if (port_last) begin
        packet_open <= 1'b0;
      end
    end
  end

  // A data beat of an open packet may be written at the next edge, to its packet's tile
  always_ff @(posedge u_top.core_clock_gated) begin
    write_expected <= port_valid && !header && packet_open && !u_top.core_rst;
    write_program <= packet_program;
    write_tile <= packet_tile;
    write_data <= port_data;
    if (checking && tile_written != '0) begin
      write_seen <= 1'b1;
    end
  end

  assign tile_written = u_top.u_load.load_imem_write | u_top.u_vstore.load_tile_write;

  // The select and the isolated data at each bank write
  // The load unit's select register has no reset, so it is one-hot only from the first write after power-up.
  always_comb begin
    if (checking) begin
      one_kind_of_write: assert ((u_top.u_load.load_imem_write & u_top.u_vstore.load_tile_write) == '0);
      select_one_hot: assert (!write_seen || one_hot(u_top.load_select));
      if (tile_written != '0) begin
        write_of_a_data_beat: assert (write_expected);
        select_is_written_tile: assert (u_top.load_select == tile_written);
        written_tile_is_packet_tile: assert (tile_written == 8'd1 << write_tile);
        load_data_is_beat: assert (u_top.load_data == write_data);
      end
      if (u_top.u_load.load_imem_write != '0) begin
        program_write_in_program_packet: assert (write_program);
      end
      if (u_top.u_vstore.load_tile_write != '0) begin
        vector_write_in_vector_packet: assert (!write_program);
      end
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    always_comb begin
      if (checking && tile_written[tile]) begin
        written_branch_is_beat: assert (u_top.load_tile_data[256*tile +: 256] == write_data);
      end
      if (checking && !u_top.load_select[tile]) begin
        other_branch_still: assert (u_top.load_tile_data[256*tile +: 256] == '0);
      end
    end
  end

  // The data at each bank's write port
`define IMEM_PORT(tile) \
  always_comb if (checking && u_top.u_imem``tile.load_write) \
    imem``tile``_port_is_beat: assert (u_top.u_imem``tile.write_data == write_data);
`define VMEM_PORT(bank, part) \
  always_comb if (checking && u_top.u_vstore.u_bank``bank.load_write) \
    vmem``bank``_port_is_beat: assert (u_top.u_vstore.u_bank``bank.write_data == write_data[64*part +: 64]);
  `IMEM_PORT(0) `IMEM_PORT(1) `IMEM_PORT(2) `IMEM_PORT(3) `IMEM_PORT(4) `IMEM_PORT(5) `IMEM_PORT(6) `IMEM_PORT(7)
  `VMEM_PORT(0, 0) `VMEM_PORT(1, 1) `VMEM_PORT(2, 2) `VMEM_PORT(3, 3)
  `VMEM_PORT(4, 0) `VMEM_PORT(5, 1) `VMEM_PORT(6, 2) `VMEM_PORT(7, 3)
  `VMEM_PORT(8, 0) `VMEM_PORT(9, 1) `VMEM_PORT(10, 2) `VMEM_PORT(11, 3)
  `VMEM_PORT(12, 0) `VMEM_PORT(13, 1) `VMEM_PORT(14, 2) `VMEM_PORT(15, 3)
  `VMEM_PORT(16, 0) `VMEM_PORT(17, 1) `VMEM_PORT(18, 2) `VMEM_PORT(19, 3)
  `VMEM_PORT(20, 0) `VMEM_PORT(21, 1) `VMEM_PORT(22, 2) `VMEM_PORT(23, 3)
  `VMEM_PORT(24, 0) `VMEM_PORT(25, 1) `VMEM_PORT(26, 2) `VMEM_PORT(27, 3)
  `VMEM_PORT(28, 0) `VMEM_PORT(29, 1) `VMEM_PORT(30, 2) `VMEM_PORT(31, 3)

`ifndef SEARCH
  // Hold the induction to reachable states
  // From the first reset on, the reference follows the load unit's framing: the port registers agree, the unit
  // waits for a header exactly when the reference does, and a packet in progress has the reference's tile. The
  // search for a failure leaves these out, so that it stops at one of the properties above.
  always_comb begin
    if (checking && u_top.core_rst && core_reset_age >= 3'd2) begin
      assert (u_top.u_load.state == 2'd0 && !u_top.u_load.beat_valid);
      assert (u_top.u_load.load_imem_write == '0 && !u_top.u_load.load_vmem_write);
      assert (!port_valid && !expect_header && !packet_open && !write_expected);
    end
    if (checking && u_top.core_rst) begin
      assert (core_reset_age == 3'd0 || u_top.u_core_gate.clock_on);
    end
    if (checking) begin
      assert (reset_done);
    end
    if (reset_done) begin
      assert (u_top.u_load.beat_valid == port_valid);
      assert (!port_valid || (u_top.u_load.beat_data == port_data && u_top.u_load.beat_last == port_last));
      assert (u_top.u_load.state != 2'd3);
      assert ((u_top.u_load.state == 2'd1) == expect_header);
      assert (u_top.u_load.state != 2'd2 || packet_open);
      assert (u_top.u_load.state != 2'd2 || u_top.u_load.packet_tile == packet_tile);
      assert (u_top.u_load.state != 2'd2 || u_top.u_load.packet_select == 8'd1 << packet_tile);
      assert (u_top.u_load.state != 2'd2 || u_top.u_load.packet_program == packet_program);
      assert (!write_seen || one_hot(u_top.u_load.write_select));
    end
  end
`endif

endmodule

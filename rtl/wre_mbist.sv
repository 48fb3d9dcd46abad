// Memory BIST controller

module wre_mbist (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        bist_start,
  output logic        bist_active,
  output logic        bist_done,
  output logic [39:0] bist_fail,
  output logic [3:0]  bist_imem_read,
  output logic [3:0]  bist_imem_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic [3:0]  bist_imem_check,
  output logic [3:0]  bist_vmem_check,
  output logic        bist_expect,
  input  logic [39:0] bist_error
);

  // March C- elements, in order
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  // Cycles from the last read until its fail bit is final, with the register stage a tile on the way to the SRAMs
  // and the error register on the way back
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  logic       running;
  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] drain;
  logic       start;
  logic       element_reads;
  logic       element_writes;
  logic       element_descending;
  logic       read_value;
  logic       write_value;
  logic       operation_read;
  logic       operation_write;
  logic       pair_first;
  logic       address_last;
  logic       step_address;
  logic       step_element;
  logic       step_group;
  logic       finish;
  logic [7:0] element_first_address;
  logic       read_expect;
  logic [39:0] error_seen;

  assign start = bist_start && !bist_active;

  // Clock the unit only from a start to the cycle after its done strobe, and in reset
  // Between runs every register holds its value: the sequencer and drain are idle, the strobes are low, and the
  // error inputs stay 0 without a check strobe. The cycle after bist_done clears it.
  logic gate_enable;
  logic bist_clock;

  assign gate_enable = bist_start | bist_active | bist_done | core_rst;

  wre_clock_gate u_gate (
    .clock(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(bist_clock)
  );

  // Decode the current element
  always_comb begin
    element_reads = (element != ELEMENT_W0);
    element_writes = (element != ELEMENT_R0);
    element_descending = (element == ELEMENT_DOWN_R0W1) || (element == ELEMENT_DOWN_R1W0);
    read_value = (element == ELEMENT_UP_R1W0) || (element == ELEMENT_DOWN_R1W0);
    write_value = (element == ELEMENT_UP_R0W1) || (element == ELEMENT_DOWN_R0W1);
  end

  // Operation of this cycle: a read, then the write at the same address
  always_comb begin
    operation_read = running && element_reads && !second;
    operation_write = running && element_writes && (second || !element_reads);
    pair_first = element_reads && element_writes && !second;
    address_last = element_descending ? (address == 8'd0) : (address == 8'd255);
    step_address = running && !pair_first;
    step_element = step_address && address_last;
    step_group = step_element && (element == ELEMENT_R0);
    finish = step_group && (group == 2'd3);
  end

  // Start the next element at its first address
  assign element_first_address = ((element == ELEMENT_UP_R1W0) || (element == ELEMENT_DOWN_R0W1)) ? 8'd255 : 8'd0;

  // Sequencer
  always_ff @(posedge bist_clock) begin
    if (core_rst) begin
      running <= 1'b0;
      group <= 2'd0;
      element <= ELEMENT_W0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      group <= 2'd0;
      element <= ELEMENT_W0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (running) begin
      second <= pair_first;
      if (finish) begin
        running <= 1'b0;
      end
      if (step_group) begin
        group <= group + 2'd1;
      end
      if (step_element) begin
        element <= (element == ELEMENT_R0) ? ELEMENT_W0 : element + 3'd1;
        address <= element_first_address;
      end else if (step_address) begin
        address <= element_descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Drain the compare pipeline, then end the run
  always_ff @(posedge bist_clock) begin
    if (core_rst) begin
      drain <= 3'd0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= (drain == 3'd1);
      if (start) begin
        bist_active <= 1'b1;
      end else if (drain == 3'd1) begin
        bist_active <= 1'b0;
      end
      if (finish) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Memory operations, decoded by group
  // The vector banks rest while the address is 128 or more; the stage of each tile masks their reads and writes.
  always_ff @(posedge bist_clock) begin
    if (core_rst) begin
      bist_imem_read <= 4'd0;
      bist_imem_write <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        bist_imem_read[index] <= operation_read && (group == 2'(index));
        bist_imem_write[index] <= operation_write && (group == 2'(index));
      end
    end
  end

  // Address, write data and expected read data
  always_ff @(posedge bist_clock) begin
    bist_address <= address;
    bist_data <= write_value;
    read_expect <= read_value;
  end

  // Compare strobes, one cycle after each read
  always_ff @(posedge bist_clock) begin
    if (core_rst) begin
      bist_imem_check <= 4'd0;
      bist_vmem_check <= 4'd0;
    end else begin
      bist_imem_check <= bist_imem_read;
      bist_vmem_check <= bist_imem_read & {4{!bist_address[7]}};
    end
  end

  always_ff @(posedge bist_clock) begin
    bist_expect <= read_expect;
  end

  // Error register, near the controller
  always_ff @(posedge bist_clock) begin
    if (core_rst) begin
      error_seen <= 40'd0;
    end else begin
      error_seen <= bist_error;
    end
  end

  // Collect fail bits, cleared at start
  always_ff @(posedge bist_clock) begin
    if (core_rst || start) begin
      bist_fail <= 40'd0;
    end else if (bist_active) begin
      bist_fail <= bist_fail | error_seen;
    end
  end

endmodule

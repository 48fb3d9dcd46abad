// Load stream receiver

module wre_load (
  input  logic         clk,
  input  logic         core_rst_pre,
  input  logic         core_rst_early,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         free_clk,
  input  logic         clock_on_next,

  // Load stream
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic         ld_last,
  output logic         ld_ready,

  // Job and BIST sequencing
  input  logic         load_stop,
  output logic         load_idle,
  input  logic         job_start,

  // Instruction bank writes
  output logic [7:0]   load_imem_write,
  output logic [7:0]   load_imem_addr,

  // Vector bank writes
  output logic         load_vmem_write,
  output logic [2:0]   load_vmem_tile,
  output logic [6:0]   load_vmem_word,

  // Bank write data and its tile, one-hot
  output logic [255:0] load_data,
  output logic [7:0]   load_select,

  // Status
  output logic         load_error,
  output logic [15:0]  load_count
);

  localparam logic [1:0] KIND_NULL = 2'd0;
  localparam logic [1:0] KIND_PROGRAM = 2'd1;
  localparam logic [1:0] KIND_VECTORS = 2'd2;

  localparam logic [1:0] STATE_DROP = 2'd0;
  localparam logic [1:0] STATE_HEADER = 2'd1;
  localparam logic [1:0] STATE_DATA = 2'd2;

  logic         ready;
  logic         accept;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_clock;
  logic [255:0] beat_data;
  logic [1:0]   header_kind;
  logic [2:0]   header_tile;
  logic [7:0]   header_start;
  logic [8:0]   header_count;
  logic [9:0]   header_end;
  logic         header_overrun;
  logic         header_bad;
  logic         header_bad_q;
  logic [1:0]   state;
  logic [1:0]   state_next;
  logic         packet_program;
  logic [2:0]   packet_tile;
  logic [7:0]   packet_select;
  logic [7:0]   packet_address;
  logic [8:0]   packet_remaining;
  logic         header_taken;
  logic         write;
  logic         packet_error;
  logic         packet_complete;
  logic         count_step;
  logic [7:0]   write_address;
  logic [2:0]   write_tile;
  logic [7:0]   write_select;
  logic         write_clock;
  logic [255:0] write_data;
  logic         control_enable;
  logic         control_clock;

  // Ready from a register, low from two cycles before the core's reset
  // A beat taken in the cycle before the reset would be cleared from the port register before its write. ready runs
  // on the free clock and is high only in cycles whose closing edge passes the core clock gate, so that no beat is
  // offered to a stopped core.
  always_ff @(posedge free_clk) begin
    ready <= !(core_rst_pre | core_rst_early | core_rst | load_stop) & clock_on_next;
  end

  assign ld_ready = ready;
  assign accept = ld_valid & ready;

  // Port registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_last <= ld_last;
    end
  end

  wre_clock_gate u_beat_gate (
    .clock       (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= ld_data;
  end

  // Clock the framing, write and count registers only while a beat or its write is on its way, and in reset
  // A write strobe clears in the cycle after it, together with count_step after a packet's last write. A job start
  // clears LOAD_ERROR.
  assign control_enable = core_rst | beat_valid | header_bad_q | load_vmem_write | (|load_imem_write) | job_start;

  wre_clock_gate u_control_gate (
    .clock       (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  // No beat in the port register and none can arrive
  assign load_idle = !ready & !beat_valid;

  // Header fields
  assign header_kind = beat_data[1:0];
  assign header_tile = beat_data[4:2];
  assign header_start = beat_data[12:5];
  assign header_count = beat_data[21:13];

  // Range and count checks, applied in the cycle after the header
  assign header_end = {2'd0, header_start} + {1'd0, header_count};

  always_comb begin
    if (header_kind == KIND_PROGRAM) begin
      header_overrun = header_end > 10'd256;
    end else begin
      header_overrun = header_end > 10'd128;
    end
  end

  assign header_bad = (header_count == 9'd0) | header_overrun;
  assign header_taken = beat_valid & (state == STATE_HEADER) & !beat_last;

  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      header_bad_q <= 1'b0;
    end else begin
      header_bad_q <= header_taken & header_bad;
    end
  end

  // Packet framing
  always_comb begin
    state_next = state;
    write = 1'b0;
    packet_error = 1'b0;
    packet_complete = 1'b0;
    case (state)
      STATE_DROP: begin
        if (beat_valid && beat_last) begin
          state_next = STATE_HEADER;
        end
      end
      STATE_HEADER: begin
        if (beat_valid && beat_last) begin
          packet_error = header_kind != KIND_NULL;
        end else if (beat_valid && (header_kind == KIND_PROGRAM || header_kind == KIND_VECTORS)) begin
          state_next = STATE_DATA;
        end else if (beat_valid) begin
          packet_error = 1'b1;
          state_next = STATE_DROP;
        end
      end
      STATE_DATA: begin
        if (header_bad_q) begin
          packet_error = 1'b1;
          if (beat_valid && beat_last) begin
            state_next = STATE_HEADER;
          end else begin
            state_next = STATE_DROP;
          end
        end else if (beat_valid) begin
          write = 1'b1;
          if (packet_remaining == 9'd1 && beat_last) begin
            packet_complete = 1'b1;
            state_next = STATE_HEADER;
          end else if (packet_remaining == 9'd1) begin
            packet_error = 1'b1;
            state_next = STATE_DROP;
          end else if (beat_last) begin
            packet_error = 1'b1;
            state_next = STATE_HEADER;
          end
        end
      end
      default: begin
        state_next = STATE_DROP;
      end
    endcase
  end

  // Drop up to the next ld_last after a reset
  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      state <= STATE_DROP;
    end else begin
      state <= state_next;
    end
  end

  // Packet target and position
  always_ff @(posedge control_clock) begin
    if (header_taken) begin
      packet_program <= header_kind == KIND_PROGRAM;
      packet_tile <= header_tile;
      packet_select <= 8'd1 << header_tile;
      packet_address <= header_start;
      packet_remaining <= header_count;
    end else if (write) begin
      packet_address <= packet_address + 8'd1;
      packet_remaining <= packet_remaining - 9'd1;
    end
  end

  // Write strobes
  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      load_imem_write <= 8'd0;
      load_vmem_write <= 1'b0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        load_imem_write[tile] <= write & packet_program & packet_select[tile];
      end
      load_vmem_write <= write & !packet_program;
    end
  end

  // Write address and data
  always_ff @(posedge control_clock) begin
    if (write) begin
      write_address <= packet_address;
      write_tile <= packet_tile;
      write_select <= packet_select;
    end
  end

  wre_clock_gate u_write_gate (
    .clock       (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= beat_data;
  end

  assign load_imem_addr = write_address;
  assign load_vmem_tile = write_tile;
  assign load_vmem_word = write_address[6:0];
  assign load_data = write_data;
  assign load_select = write_select;

  // LOAD_ERROR, sticky until the next job
  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      load_error <= 1'b0;
    end else if (packet_error) begin
      load_error <= 1'b1;
    end else if (job_start) begin
      load_error <= 1'b0;
    end
  end

  // LOAD_COUNT, one cycle after the packet ends
  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      count_step <= 1'b0;
    end else begin
      count_step <= packet_complete;
    end
  end

  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      load_count <= 16'd0;
    end else if (count_step) begin
      load_count <= load_count + 16'd1;
    end
  end

endmodule

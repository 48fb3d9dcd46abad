// AHB-Lite register slave

module wre_ahb (
  input  logic         hclk,
  input  logic         ahb_rst,
  input  logic         core_input_reset_h,
  input  logic         core_in_reset_h,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:2]  ahb_haddr,
  // The slave treats SEQ as NONSEQ and reads only the data bits of its registers.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // Requests and descriptors to the crossing
  output logic         job_request,
  output logic         bist_request,
  output logic         cfg_eval_enable,
  output logic [2:0]   cfg_rb_count,
  output logic [71:0]  cfg_rb_desc,

  // Status from the crossing
  input  logic         request_pending,
  input  logic         job_done_h,
  input  logic         bist_done_h,
  input  logic         status_job_active,
  input  logic         status_bist_active,
  input  logic         status_err_conflict,
  input  logic         status_err_levels,
  input  logic         status_err_program,
  input  logic         status_load_error,
  input  logic [15:0]  status_eval_cycles,
  input  logic [15:0]  status_job_count,
  input  logic [15:0]  status_load_count,
  input  logic [39:0]  status_bist_fail
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_JOB_CONFIG = 10'h005;
  localparam logic [9:0] ADDRESS_RB_DESC0 = 10'h008;
  localparam logic [9:0] ADDRESS_LOAD_COUNT = 10'h00C;
  localparam logic [9:0] ADDRESS_EVAL_CYCLES = 10'h00D;
  localparam logic [9:0] ADDRESS_JOB_COUNT = 10'h00E;
  localparam logic [9:0] ADDRESS_BIST_FAIL_LOW = 10'h010;
  localparam logic [9:0] ADDRESS_BIST_FAIL_HIGH = 10'h011;

  localparam logic [31:0] IDENTIFICATION = 32'h5752_4501;

  logic              transfer;
  logic              size_error;
  logic              core_target;
  logic              start_in_data_phase;
  logic              core_blocked;
  logic              transfer_error;
  logic              error_first;
  logic              error_second;
  logic              write_phase;
  logic              read_phase;
  logic [9:0]        data_address;
  logic              write_ctrl;
  logic              write_irq_status;
  logic              write_irq_enable;
  logic              write_job_config;
  logic [3:0]        write_rb_desc;
  logic              job_busy;
  logic              bist_busy;
  logic              job_outstanding;
  logic              bist_outstanding;
  logic [1:0]        irq_status;
  logic [1:0]        irq_status_next;
  logic [1:0]        irq_enable;
  logic [1:0]        irq_enable_next;
  logic              irq;
  logic [3:0][6:0]   rb_start;
  logic [3:0][7:0]   rb_count;
  logic [3:0][2:0]   rb_tile;
  logic [31:0]       status_word;
  logic [31:0]       read_word;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_error = ahb_hsize != 3'd2;
  assign core_target = ahb_hwrite & (
    (ahb_haddr == ADDRESS_CTRL) |
    (ahb_haddr == ADDRESS_JOB_CONFIG) |
    (ahb_haddr[11:4] == ADDRESS_RB_DESC0[9:2])
  );

  // Count a START or BIST_START still in its data phase as pending
  assign start_in_data_phase = write_ctrl & (ahb_hwdata[0] | ahb_hwdata[1]);
  assign core_blocked = core_input_reset_h | core_in_reset_h | request_pending | job_busy | bist_busy |
    start_in_data_phase;
  assign transfer_error = size_error | (core_target & core_blocked);

  // Two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= transfer & transfer_error;
      error_second <= error_first;
    end
  end

  // Data phase
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
    end else begin
      write_phase <= transfer & !transfer_error & ahb_hwrite;
      read_phase <= transfer & !transfer_error & !ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_address <= ahb_haddr;
    end
  end

  // Write decode
  assign write_ctrl = write_phase & (data_address == ADDRESS_CTRL);
  assign write_irq_status = write_phase & (data_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = write_phase & (data_address == ADDRESS_IRQ_ENABLE);
  assign write_job_config = write_phase & (data_address == ADDRESS_JOB_CONFIG);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_rb_desc[index] = write_phase & (data_address == ADDRESS_RB_DESC0 + 10'(index));
    end
  end

  // Start requests, with START taking precedence when both bits are set
  assign job_request = write_ctrl & ahb_hwdata[0];
  assign bist_request = write_ctrl & ahb_hwdata[1] & !ahb_hwdata[0];

  // Outstanding job and BIST, from the accepted start to the done event
  always_ff @(posedge hclk) begin
    if (ahb_rst || core_in_reset_h) begin
      job_outstanding <= 1'b0;
    end else if (job_request) begin
      job_outstanding <= 1'b1;
    end else if (job_done_h) begin
      job_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst || core_in_reset_h) begin
      bist_outstanding <= 1'b0;
    end else if (bist_request) begin
      bist_outstanding <= 1'b1;
    end else if (bist_done_h) begin
      bist_outstanding <= 1'b0;
    end
  end

  assign job_busy = job_outstanding | status_job_active;
  assign bist_busy = bist_outstanding | status_bist_active;

  // Job configuration and readback descriptors
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      cfg_eval_enable <= 1'b0;
      cfg_rb_count <= 3'd0;
    end else if (write_job_config) begin
      cfg_eval_enable <= ahb_hwdata[8];
      cfg_rb_count <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge hclk) begin
    for (int index = 0; index < 4; index++) begin
      if (ahb_rst) begin
        rb_start[index] <= 7'd0;
        rb_count[index] <= 8'd0;
        rb_tile[index] <= 3'd0;
      end else if (write_rb_desc[index]) begin
        rb_start[index] <= ahb_hwdata[6:0];
        rb_count[index] <= ahb_hwdata[15:8];
        rb_tile[index] <= ahb_hwdata[26:24];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      cfg_rb_desc[18*index +: 18] = {rb_tile[index], rb_count[index], rb_start[index]};
    end
  end

  // Interrupt status and enable, where a done event wins over a clear in the same cycle
  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~ahb_hwdata[1:0];
    end
    irq_status_next = irq_status_next | {bist_done_h, job_done_h};
  end

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_irq_enable) begin
      irq_enable_next = ahb_hwdata[1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  assign ahb_irq = irq;

  // Read data
  assign status_word = {
    19'd0,
    |status_bist_fail,
    status_load_error,
    status_err_program,
    status_err_levels,
    status_err_conflict,
    4'd0,
    request_pending,
    core_in_reset_h,
    bist_busy,
    job_busy
  };

  always_comb begin
    case (data_address)
      ADDRESS_ID: read_word = IDENTIFICATION;
      ADDRESS_STATUS: read_word = status_word;
      ADDRESS_IRQ_STATUS: read_word = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_word = {30'd0, irq_enable};
      ADDRESS_JOB_CONFIG: read_word = {23'd0, cfg_eval_enable, 5'd0, cfg_rb_count};
      ADDRESS_RB_DESC0 + 10'd0: read_word = {5'd0, rb_tile[0], 8'd0, rb_count[0], 1'b0, rb_start[0]};
      ADDRESS_RB_DESC0 + 10'd1: read_word = {5'd0, rb_tile[1], 8'd0, rb_count[1], 1'b0, rb_start[1]};
      ADDRESS_RB_DESC0 + 10'd2: read_word = {5'd0, rb_tile[2], 8'd0, rb_count[2], 1'b0, rb_start[2]};
      ADDRESS_RB_DESC0 + 10'd3: read_word = {5'd0, rb_tile[3], 8'd0, rb_count[3], 1'b0, rb_start[3]};
      ADDRESS_LOAD_COUNT: read_word = {16'd0, status_load_count};
      ADDRESS_EVAL_CYCLES: read_word = {16'd0, status_eval_cycles};
      ADDRESS_JOB_COUNT: read_word = {16'd0, status_job_count};
      ADDRESS_BIST_FAIL_LOW: read_word = status_bist_fail[31:0];
      ADDRESS_BIST_FAIL_HIGH: read_word = {24'd0, status_bist_fail[39:32]};
      default: read_word = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_word : 32'd0;

  // Ready high and OKAY while the unit is in reset
  assign ahb_hreadyout = !error_first | ahb_rst;
  assign ahb_hresp = (error_first | error_second) & !ahb_rst;

endmodule

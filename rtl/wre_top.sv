// Katoomba-WRE engine top

module wre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic         ld_last,
  output logic         ld_ready,
  output logic         wf_valid,
  output logic [255:0] wf_data,
  output logic         wf_last,
  input  logic         wf_ready,
  input  logic         hclk,
  // The AHB reset is synchronized into the core clock as data and resets the AHB unit asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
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
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,
  input  logic         scan_clk_g0,
  input  logic         scan_clk_g1,
  input  logic         scan_clk_g2,
  input  logic         scan_clk_g3,
  input  logic         scan_clk_g4,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clocks
  logic core_clock;
  logic core_clock_gated;
  logic core_clock_on_next;
  logic ahb_clock;

  // Resets
  logic rst_n_synced;
  logic rst_n_hold_synced;
  logic core_rst_hold;
  logic hresetn_synced;
  logic core_rst_pre;
  logic core_rst_early;
  logic core_rst;
  logic [7:0] tile_rst_n;
  logic ahb_rst;
  logic rst_n_synced_h;
  logic core_input_reset_h;
  logic core_in_reset_h;

  // AHB unit and crossing
  logic         job_request;
  logic         bist_request;
  logic         cfg_eval_enable;
  logic [2:0]   cfg_rb_count;
  logic [71:0]  cfg_rb_desc;
  logic         request_pending;
  logic         job_done_h;
  logic         bist_done_h;
  logic         status_job_active;
  logic         status_bist_active;
  logic         status_err_conflict;
  logic         status_err_levels;
  logic         status_err_program;
  logic         status_load_error;
  logic [15:0]  status_eval_cycles;
  logic [15:0]  status_job_count;
  logic [15:0]  status_load_count;
  logic [39:0]  status_bist_fail;

  // Control bundle
  logic         job_start;
  logic         job_eval_enable;
  logic [2:0]   job_rb_count;
  logic [107:0] job_rb_desc;
  logic         bist_start;
  logic         load_stop;
  logic         load_idle;

  // Status
  logic         job_active;
  logic         job_done;
  logic         err_conflict;
  logic         err_levels;
  logic         err_program;
  logic [15:0]  eval_cycles;
  logic [15:0]  job_count;
  logic         load_error;
  logic [15:0]  load_count;
  logic         bist_active;
  logic         bist_done;
  logic [39:0]  bist_fail;

  // Scheduler and readback
  logic         rb_start;
  logic         rb_done;
  logic         rb_read;
  logic [2:0]   rb_read_tile;
  logic [6:0]   rb_read_word;
  logic [255:0] rb_read_data;
  logic         rb_read_data_valid;

  // Tile ports
  logic [7:0]    tile_clk_en;
  logic [7:0]    tile_ins_valid;
  logic [2047:0] tile_ins_word;
  logic [7:0]    tile_opd_valid;
  logic [511:0]  tile_opd_word;
  logic [31:0]   tile_res_we;
  logic [223:0]  tile_res_addr;
  logic [31:0]   tile_res_half;
  logic [1023:0] tile_res_data;
  logic [7:0]    tile_err;

  // Instruction banks
  logic [7:0]    imem_read;
  logic [63:0]   imem_read_addr;
  logic [2047:0] imem_read_data;
  logic [7:0]    load_imem_write;
  logic [7:0]    load_imem_addr;

  // Vector store
  logic [31:0]   fetch_read;
  logic [223:0]  fetch_read_word;
  logic [2047:0] bank_read_data;
  logic [7:0]    xbar_select_valid;
  logic [39:0]   xbar_select_bank;
  logic          load_vmem_write;
  logic [2:0]    load_vmem_tile;
  logic [6:0]    load_vmem_word;
  logic [255:0]  load_data;
  logic [7:0]    load_select;
  logic [2047:0] load_tile_data;

  // BIST port
  logic [3:0]  bist_imem_read;
  logic [3:0]  bist_imem_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic [3:0]  bist_imem_check;
  logic [3:0]  bist_vmem_check;
  logic        bist_expect;
  logic [39:0] bist_error;

  // BIST stage of each tile
  logic [7:0]       tile_bist_active;
  logic [7:0]       tile_bist_read;
  logic [7:0]       tile_bist_write;
  logic [7:0]       tile_bist_imem_check;
  logic [7:0]       tile_bist_vmem_check;
  logic [7:0][7:0]  tile_bist_address;
  logic [7:0]       tile_bist_data;
  logic [7:0]       tile_bist_expect;
  logic [7:0]       tile_bist_vmem_read;
  logic [7:0]       tile_bist_vmem_write;
  logic [55:0]      tile_bist_vmem_address;
  logic             bist_stage_enable;
  logic             bist_stage_clock;

  // Core clock gate
  logic core_request_waiting;

  // Unread inputs
  logic unused_inputs;

  // Test clock selection
  wre_clock_mux u_core_clock_mux (
    .functional_clock (clk),
    .test_clock       (scan_clk_g4),
    .test_select      (test_mode),
    .clock            (core_clock)
  );

  wre_clock_mux u_ahb_clock_mux (
    .functional_clock (hclk),
    .test_clock       (scan_clk_g4),
    .test_select      (test_mode),
    .clock            (ahb_clock)
  );

  // Root gate of the core clock
  // The reset and request synchronizers, the core reset registers, the status mirror's core half, ld_ready's
  // register and the gate's own control stay on core_clock, because they must run while the core is stopped.
  wre_core_gate u_core_gate (
    .clock           (core_clock),
    .scan_en         (scan_en),
    .core_rst        (core_rst),
    .ld_valid        (ld_valid),
    .request_waiting (core_request_waiting),
    .job_active      (job_active),
    .bist_active     (bist_active),
    .clock_on_next   (core_clock_on_next),
    .gated_clock     (core_clock_gated)
  );

  // Synchronize both resets into the core clock
  // rst_n passes two synchronizing stages and nine more, so that the core enters reset only after the last core write
  // that hclk accepts has ended. The core enters reset at the 13th or 14th rising clk edge after rst_n falls, 8.48 ns
  // or more at 1.4 GHz + 1%; that write ends by the fourth rising hclk edge after the fall, 8.08 ns or less at
  // 500 MHz - 1%.
  wre_sync #(
    .STAGES (11),
    .WIDTH  (1)
  ) u_reset_core_sync (
    .clk      (core_clock),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  wre_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_reset_ahb_to_core_sync (
    .clk      (core_clock),
    .data_in  (hresetn),
    .data_out (hresetn_synced)
  );

  // Hold of the core's reset while rst_n is low
  // rst_n also passes two synchronizing stages alone. While their output is low, a core reset once set stays set, so
  // that the release of hresetn cannot end a reset before rst_n's fall has passed the eleven stages: two overlapping
  // resets act as one. core_rst holds itself, because the two-stage copy of rst_n can fall one edge after that of
  // hresetn rises, when core_rst_pre and core_rst_early may already have dropped. The hold ends at the second or
  // third edge after rst_n rises, before the eleven stages release the core, so it moves no entry or leave edge.
  wre_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_reset_core_hold_sync (
    .clk      (core_clock),
    .data_in  (rst_n),
    .data_out (rst_n_hold_synced)
  );

  assign core_rst_hold = !rst_n_hold_synced;

  // Core reset registers
  // core_rst_pre and core_rst_early lead core_rst by two edges and one, so that ld_ready is already low at the edge
  // at which the load logic would take a beat it can no longer write.
  assign core_rst_pre = !(rst_n_synced & hresetn_synced) | (core_rst_early & core_rst_hold);

  always_ff @(posedge core_clock) begin
    core_rst_early <= core_rst_pre;
    core_rst <= core_rst_early | (core_rst & core_rst_hold);
  end

  // Tile resets, one register a tile
  always_ff @(posedge core_clock) begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_rst_n[tile] <= !core_rst;
    end
  end

  // Reset of the AHB unit
  wre_reset_sync u_reset_ahb_sync (
    .clk        (ahb_clock),
    .reset_in_n (hresetn),
    .reset_out  (ahb_rst)
  );

  // Core reset input seen from the AHB clock
  // rst_n is taken into hclk through a synchronizer of its own, because the core's own reset state reaches hclk only
  // after the core is in reset. Core writes get ERROR from the third or fourth hclk edge after rst_n falls.
  wre_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_reset_core_input_sync (
    .clk      (ahb_clock),
    .data_in  (rst_n),
    .data_out (rst_n_synced_h)
  );

  assign core_input_reset_h = !rst_n_synced_h;

  // Core reset register seen from the AHB clock
  // The core's own reset state is sent, not rst_n, so that a reset through hresetn shows in CORE_RESET as well.
  wre_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_reset_core_to_ahb_sync (
    .clk      (ahb_clock),
    .data_in  (core_rst),
    .data_out (core_in_reset_h)
  );

  // AHB-Lite slave
  wre_ahb u_ahb (
    .hclk                (ahb_clock),
    .ahb_rst             (ahb_rst),
    .core_input_reset_h  (core_input_reset_h),
    .core_in_reset_h     (core_in_reset_h),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr[11:2]),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_irq             (ahb_irq),
    .job_request         (job_request),
    .bist_request        (bist_request),
    .cfg_eval_enable     (cfg_eval_enable),
    .cfg_rb_count        (cfg_rb_count),
    .cfg_rb_desc         (cfg_rb_desc),
    .request_pending     (request_pending),
    .job_done_h          (job_done_h),
    .bist_done_h         (bist_done_h),
    .status_job_active   (status_job_active),
    .status_bist_active  (status_bist_active),
    .status_err_conflict (status_err_conflict),
    .status_err_levels   (status_err_levels),
    .status_err_program  (status_err_program),
    .status_load_error   (status_load_error),
    .status_eval_cycles  (status_eval_cycles),
    .status_job_count    (status_job_count),
    .status_load_count   (status_load_count),
    .status_bist_fail    (status_bist_fail)
  );

  // Clock domain crossing
  wre_cdc u_cdc (
    .hclk                (ahb_clock),
    .ahb_rst             (ahb_rst),
    .core_in_reset_h     (core_in_reset_h),
    .job_request         (job_request),
    .bist_request        (bist_request),
    .cfg_eval_enable     (cfg_eval_enable),
    .cfg_rb_count        (cfg_rb_count),
    .cfg_rb_desc         (cfg_rb_desc),
    .request_pending     (request_pending),
    .job_done_h          (job_done_h),
    .bist_done_h         (bist_done_h),
    .status_job_active   (status_job_active),
    .status_bist_active  (status_bist_active),
    .status_err_conflict (status_err_conflict),
    .status_err_levels   (status_err_levels),
    .status_err_program  (status_err_program),
    .status_load_error   (status_load_error),
    .status_eval_cycles  (status_eval_cycles),
    .status_job_count    (status_job_count),
    .status_load_count   (status_load_count),
    .status_bist_fail    (status_bist_fail),
    .clk                 (core_clock_gated),
    .free_clk            (core_clock),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .request_waiting     (core_request_waiting),
    .job_start           (job_start),
    .job_eval_enable     (job_eval_enable),
    .job_rb_count        (job_rb_count),
    .job_rb_desc         (job_rb_desc),
    .bist_start          (bist_start),
    .load_stop           (load_stop),
    .load_idle           (load_idle),
    .job_active          (job_active),
    .job_done            (job_done),
    .err_conflict        (err_conflict),
    .err_levels          (err_levels),
    .err_program         (err_program),
    .eval_cycles         (eval_cycles),
    .job_count           (job_count),
    .load_error          (load_error),
    .load_count          (load_count),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // Load stream
  wre_load u_load (
    .clk             (core_clock_gated),
    .core_rst_pre    (core_rst_pre),
    .core_rst_early  (core_rst_early),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .free_clk        (core_clock),
    .clock_on_next   (core_clock_on_next),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_last         (ld_last),
    .ld_ready        (ld_ready),
    .load_stop       (load_stop),
    .load_idle       (load_idle),
    .job_start       (job_start),
    .load_imem_write (load_imem_write),
    .load_imem_addr  (load_imem_addr),
    .load_vmem_write (load_vmem_write),
    .load_vmem_tile  (load_vmem_tile),
    .load_vmem_word  (load_vmem_word),
    .load_data       (load_data),
    .load_select     (load_select),
    .load_error      (load_error),
    .load_count      (load_count)
  );

  // Load data isolation
  // A beat writes one tile's banks, so each tile's branch of the bus passes the data only while the load unit
  // writes that tile, and the other seven stay still. The cells sit where the branches leave the spine.
  for (genvar tile = 0; tile < 8; tile++) begin : g_load_isolate
    wre_isolate #(
      .WIDTH(256)
    ) u_isolate (
      .data     (load_data),
      .enable   (load_select[tile]),
      .isolated (load_tile_data[256*tile +: 256])
    );
  end

  // Scheduler
  wre_sched u_sched (
    .clk               (core_clock_gated),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .job_eval_enable   (job_eval_enable),
    .job_active        (job_active),
    .job_done          (job_done),
    .err_conflict      (err_conflict),
    .err_levels        (err_levels),
    .err_program       (err_program),
    .eval_cycles       (eval_cycles),
    .job_count         (job_count),
    .rb_start          (rb_start),
    .rb_done           (rb_done),
    .tile_clk_en       (tile_clk_en),
    .tile_ins_valid    (tile_ins_valid),
    .tile_ins_word     (tile_ins_word),
    .tile_err          (tile_err),
    .imem_read         (imem_read),
    .imem_read_addr    (imem_read_addr),
    .imem_read_data    (imem_read_data),
    .fetch_read        (fetch_read),
    .fetch_read_word   (fetch_read_word),
    .xbar_select_valid (xbar_select_valid),
    .xbar_select_bank  (xbar_select_bank)
  );

  // Operand crossbar
  wre_xbar u_xbar (
    .clk               (core_clock_gated),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .bank_read_data    (bank_read_data),
    .xbar_select_valid (xbar_select_valid),
    .xbar_select_bank  (xbar_select_bank),
    .tile_opd_valid    (tile_opd_valid),
    .tile_opd_word     (tile_opd_word)
  );

  // Vector banks
  wre_vstore u_vstore (
    .clk                (core_clock_gated),
    .bist_clk           (bist_stage_clock),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .fetch_read         (fetch_read),
    .fetch_read_word    (fetch_read_word),
    .bank_read_data     (bank_read_data),
    .tile_res_we        (tile_res_we),
    .tile_res_addr      (tile_res_addr),
    .tile_res_half      (tile_res_half),
    .tile_res_data      (tile_res_data),
    .load_vmem_write    (load_vmem_write),
    .load_vmem_tile     (load_vmem_tile),
    .load_vmem_word     (load_vmem_word),
    .load_vmem_data     (load_tile_data),
    .rb_read            (rb_read),
    .rb_read_tile       (rb_read_tile),
    .rb_read_word       (rb_read_word),
    .rb_read_data       (rb_read_data),
    .rb_read_data_valid (rb_read_data_valid),
    .bist_active        (tile_bist_active),
    .bist_vmem_read     (tile_bist_vmem_read),
    .bist_vmem_write    (tile_bist_vmem_write),
    .bist_address       (tile_bist_vmem_address),
    .bist_data          (tile_bist_data),
    .bist_vmem_check    (tile_bist_vmem_check),
    .bist_expect        (tile_bist_expect),
    .bist_vmem_error    (bist_error[39:8])
  );

  // Waveform stream
  wre_readback u_readback (
    .clk                (core_clock_gated),
    .core_rst_early     (core_rst_early),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .rb_start           (rb_start),
    .rb_done            (rb_done),
    .job_rb_count       (job_rb_count),
    .job_rb_desc        (job_rb_desc),
    .rb_read            (rb_read),
    .rb_read_tile       (rb_read_tile),
    .rb_read_word       (rb_read_word),
    .rb_read_data       (rb_read_data),
    .rb_read_data_valid (rb_read_data_valid),
    .wf_valid           (wf_valid),
    .wf_data            (wf_data),
    .wf_last            (wf_last),
    .wf_ready           (wf_ready)
  );

  // Clock the BIST stages and compare flags only in a run and in reset
  // They copy the BIST unit's registers, which hold between runs, so they hold as well. The done cycle takes the
  // stage's last change, the fall of bist_active.
  assign bist_stage_enable = bist_active | bist_done | core_rst;

  wre_clock_gate u_bist_stage_gate (
    .clock       (core_clock_gated),
    .enable      (bist_stage_enable),
    .test_enable (scan_en),
    .gated_clock (bist_stage_clock)
  );

  // BIST stage of each tile
  // BIST reaches the 40 SRAMs through one register stage a tile, placed among the tile's five SRAMs. The unit's
  // own sequencing allows for the extra cycle.
  always_ff @(posedge bist_stage_clock) begin
    if (core_rst) begin
      tile_bist_active <= '0;
      tile_bist_read <= '0;
      tile_bist_write <= '0;
      tile_bist_imem_check <= '0;
      tile_bist_vmem_check <= '0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        tile_bist_active[tile] <= bist_active;
        tile_bist_read[tile] <= bist_imem_read[tile / 2];
        tile_bist_write[tile] <= bist_imem_write[tile / 2];
        tile_bist_imem_check[tile] <= bist_imem_check[tile / 2];
        tile_bist_vmem_check[tile] <= bist_vmem_check[tile / 2];
      end
    end
  end

  always_ff @(posedge bist_stage_clock) begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_bist_address[tile] <= bist_address;
      tile_bist_data[tile] <= bist_data;
      tile_bist_expect[tile] <= bist_expect;
    end
  end

  // Rest the vector banks at addresses of 128 or more
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_bist_vmem_read[tile] = tile_bist_read[tile] & !tile_bist_address[tile][7];
      tile_bist_vmem_write[tile] = tile_bist_write[tile] & !tile_bist_address[tile][7];
      tile_bist_vmem_address[7*tile +: 7] = tile_bist_address[tile][6:0];
    end
  end

  // Memory BIST
  wre_mbist u_mbist (
    .clk             (core_clock_gated),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_imem_read  (bist_imem_read),
    .bist_imem_write (bist_imem_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_imem_check (bist_imem_check),
    .bist_vmem_check (bist_vmem_check),
    .bist_expect     (bist_expect),
    .bist_error      (bist_error)
  );

  // Instruction banks, one a tile
  wre_imem_bank u_imem0 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[0]),
    .read_address (imem_read_addr[7:0]),
    .read_data    (imem_read_data[255:0]),
    .load_write   (load_imem_write[0]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[255:0]),
    .bist_active  (tile_bist_active[0]),
    .bist_data    (tile_bist_data[0]),
    .bist_read    (tile_bist_read[0]),
    .bist_write   (tile_bist_write[0]),
    .bist_address (tile_bist_address[0]),
    .bist_check   (tile_bist_imem_check[0]),
    .bist_expect  (tile_bist_expect[0]),
    .bist_error   (bist_error[0])
  );

  wre_imem_bank u_imem1 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[1]),
    .read_address (imem_read_addr[15:8]),
    .read_data    (imem_read_data[511:256]),
    .load_write   (load_imem_write[1]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[511:256]),
    .bist_active  (tile_bist_active[1]),
    .bist_data    (tile_bist_data[1]),
    .bist_read    (tile_bist_read[1]),
    .bist_write   (tile_bist_write[1]),
    .bist_address (tile_bist_address[1]),
    .bist_check   (tile_bist_imem_check[1]),
    .bist_expect  (tile_bist_expect[1]),
    .bist_error   (bist_error[1])
  );

  wre_imem_bank u_imem2 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[2]),
    .read_address (imem_read_addr[23:16]),
    .read_data    (imem_read_data[767:512]),
    .load_write   (load_imem_write[2]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[767:512]),
    .bist_active  (tile_bist_active[2]),
    .bist_data    (tile_bist_data[2]),
    .bist_read    (tile_bist_read[2]),
    .bist_write   (tile_bist_write[2]),
    .bist_address (tile_bist_address[2]),
    .bist_check   (tile_bist_imem_check[2]),
    .bist_expect  (tile_bist_expect[2]),
    .bist_error   (bist_error[2])
  );

  wre_imem_bank u_imem3 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[3]),
    .read_address (imem_read_addr[31:24]),
    .read_data    (imem_read_data[1023:768]),
    .load_write   (load_imem_write[3]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[1023:768]),
    .bist_active  (tile_bist_active[3]),
    .bist_data    (tile_bist_data[3]),
    .bist_read    (tile_bist_read[3]),
    .bist_write   (tile_bist_write[3]),
    .bist_address (tile_bist_address[3]),
    .bist_check   (tile_bist_imem_check[3]),
    .bist_expect  (tile_bist_expect[3]),
    .bist_error   (bist_error[3])
  );

  wre_imem_bank u_imem4 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[4]),
    .read_address (imem_read_addr[39:32]),
    .read_data    (imem_read_data[1279:1024]),
    .load_write   (load_imem_write[4]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[1279:1024]),
    .bist_active  (tile_bist_active[4]),
    .bist_data    (tile_bist_data[4]),
    .bist_read    (tile_bist_read[4]),
    .bist_write   (tile_bist_write[4]),
    .bist_address (tile_bist_address[4]),
    .bist_check   (tile_bist_imem_check[4]),
    .bist_expect  (tile_bist_expect[4]),
    .bist_error   (bist_error[4])
  );

  wre_imem_bank u_imem5 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[5]),
    .read_address (imem_read_addr[47:40]),
    .read_data    (imem_read_data[1535:1280]),
    .load_write   (load_imem_write[5]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[1535:1280]),
    .bist_active  (tile_bist_active[5]),
    .bist_data    (tile_bist_data[5]),
    .bist_read    (tile_bist_read[5]),
    .bist_write   (tile_bist_write[5]),
    .bist_address (tile_bist_address[5]),
    .bist_check   (tile_bist_imem_check[5]),
    .bist_expect  (tile_bist_expect[5]),
    .bist_error   (bist_error[5])
  );

  wre_imem_bank u_imem6 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[6]),
    .read_address (imem_read_addr[55:48]),
    .read_data    (imem_read_data[1791:1536]),
    .load_write   (load_imem_write[6]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[1791:1536]),
    .bist_active  (tile_bist_active[6]),
    .bist_data    (tile_bist_data[6]),
    .bist_read    (tile_bist_read[6]),
    .bist_write   (tile_bist_write[6]),
    .bist_address (tile_bist_address[6]),
    .bist_check   (tile_bist_imem_check[6]),
    .bist_expect  (tile_bist_expect[6]),
    .bist_error   (bist_error[6])
  );

  wre_imem_bank u_imem7 (
    .clk          (core_clock_gated),
    .bist_clk     (bist_stage_clock),
    .read         (imem_read[7]),
    .read_address (imem_read_addr[63:56]),
    .read_data    (imem_read_data[2047:1792]),
    .load_write   (load_imem_write[7]),
    .load_address (load_imem_addr),
    .write_data   (load_tile_data[2047:1792]),
    .bist_active  (tile_bist_active[7]),
    .bist_data    (tile_bist_data[7]),
    .bist_read    (tile_bist_read[7]),
    .bist_write   (tile_bist_write[7]),
    .bist_address (tile_bist_address[7]),
    .bist_check   (tile_bist_imem_check[7]),
    .bist_expect  (tile_bist_expect[7]),
    .bist_error   (bist_error[7])
  );

  // Tiles, clocked in shift groups of two
  wre_tile u_tile0 (
    .clk       (clk),
    .scan_clk  (scan_clk_g0),
    .rst_n     (tile_rst_n[0]),
    .clk_en    (tile_clk_en[0]),
    .ins_valid (tile_ins_valid[0]),
    .ins_word  (tile_ins_word[255:0]),
    .opd_valid (tile_opd_valid[0]),
    .opd_word  (tile_opd_word[63:0]),
    .res_we    (tile_res_we[3:0]),
    .res_addr  (tile_res_addr[27:0]),
    .res_half  (tile_res_half[3:0]),
    .res_data  (tile_res_data[127:0]),
    .err       (tile_err[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  wre_tile u_tile1 (
    .clk       (clk),
    .scan_clk  (scan_clk_g0),
    .rst_n     (tile_rst_n[1]),
    .clk_en    (tile_clk_en[1]),
    .ins_valid (tile_ins_valid[1]),
    .ins_word  (tile_ins_word[511:256]),
    .opd_valid (tile_opd_valid[1]),
    .opd_word  (tile_opd_word[127:64]),
    .res_we    (tile_res_we[7:4]),
    .res_addr  (tile_res_addr[55:28]),
    .res_half  (tile_res_half[7:4]),
    .res_data  (tile_res_data[255:128]),
    .err       (tile_err[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  wre_tile u_tile2 (
    .clk       (clk),
    .scan_clk  (scan_clk_g1),
    .rst_n     (tile_rst_n[2]),
    .clk_en    (tile_clk_en[2]),
    .ins_valid (tile_ins_valid[2]),
    .ins_word  (tile_ins_word[767:512]),
    .opd_valid (tile_opd_valid[2]),
    .opd_word  (tile_opd_word[191:128]),
    .res_we    (tile_res_we[11:8]),
    .res_addr  (tile_res_addr[83:56]),
    .res_half  (tile_res_half[11:8]),
    .res_data  (tile_res_data[383:256]),
    .err       (tile_err[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  wre_tile u_tile3 (
    .clk       (clk),
    .scan_clk  (scan_clk_g1),
    .rst_n     (tile_rst_n[3]),
    .clk_en    (tile_clk_en[3]),
    .ins_valid (tile_ins_valid[3]),
    .ins_word  (tile_ins_word[1023:768]),
    .opd_valid (tile_opd_valid[3]),
    .opd_word  (tile_opd_word[255:192]),
    .res_we    (tile_res_we[15:12]),
    .res_addr  (tile_res_addr[111:84]),
    .res_half  (tile_res_half[15:12]),
    .res_data  (tile_res_data[511:384]),
    .err       (tile_err[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  wre_tile u_tile4 (
    .clk       (clk),
    .scan_clk  (scan_clk_g2),
    .rst_n     (tile_rst_n[4]),
    .clk_en    (tile_clk_en[4]),
    .ins_valid (tile_ins_valid[4]),
    .ins_word  (tile_ins_word[1279:1024]),
    .opd_valid (tile_opd_valid[4]),
    .opd_word  (tile_opd_word[319:256]),
    .res_we    (tile_res_we[19:16]),
    .res_addr  (tile_res_addr[139:112]),
    .res_half  (tile_res_half[19:16]),
    .res_data  (tile_res_data[639:512]),
    .err       (tile_err[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  wre_tile u_tile5 (
    .clk       (clk),
    .scan_clk  (scan_clk_g2),
    .rst_n     (tile_rst_n[5]),
    .clk_en    (tile_clk_en[5]),
    .ins_valid (tile_ins_valid[5]),
    .ins_word  (tile_ins_word[1535:1280]),
    .opd_valid (tile_opd_valid[5]),
    .opd_word  (tile_opd_word[383:320]),
    .res_we    (tile_res_we[23:20]),
    .res_addr  (tile_res_addr[167:140]),
    .res_half  (tile_res_half[23:20]),
    .res_data  (tile_res_data[767:640]),
    .err       (tile_err[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  wre_tile u_tile6 (
    .clk       (clk),
    .scan_clk  (scan_clk_g3),
    .rst_n     (tile_rst_n[6]),
    .clk_en    (tile_clk_en[6]),
    .ins_valid (tile_ins_valid[6]),
    .ins_word  (tile_ins_word[1791:1536]),
    .opd_valid (tile_opd_valid[6]),
    .opd_word  (tile_opd_word[447:384]),
    .res_we    (tile_res_we[27:24]),
    .res_addr  (tile_res_addr[195:168]),
    .res_half  (tile_res_half[27:24]),
    .res_data  (tile_res_data[895:768]),
    .err       (tile_err[6]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  wre_tile u_tile7 (
    .clk       (clk),
    .scan_clk  (scan_clk_g3),
    .rst_n     (tile_rst_n[7]),
    .clk_en    (tile_clk_en[7]),
    .ins_valid (tile_ins_valid[7]),
    .ins_word  (tile_ins_word[2047:1792]),
    .opd_valid (tile_opd_valid[7]),
    .opd_word  (tile_opd_word[511:448]),
    .res_we    (tile_res_we[31:28]),
    .res_addr  (tile_res_addr[223:196]),
    .res_half  (tile_res_half[31:28]),
    .res_data  (tile_res_data[1023:896]),
    .err       (tile_err[7]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // Top chains, stitched into the netlist
  assign scan_out[35:32] = '0;

  // Unread inputs
  // The slave ignores the byte address bits, burst, protection and lock. The top's own scan inputs are connected
  // only when its chains are stitched into the netlist, so until then they end here.
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in[35:32]};

endmodule

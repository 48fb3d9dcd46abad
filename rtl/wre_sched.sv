// Level scheduler and job sequencer

module wre_sched
  import wre_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst,
  input  logic                               scan_en,
  input  logic                               job_start,
  input  logic                               job_eval_enable,
  output logic                               job_active,
  output logic                               job_done,
  output logic                               err_conflict,
  output logic                               err_levels,
  output logic                               err_program,
  output logic [15:0]                        eval_cycles,
  output logic [15:0]                        job_count,
  output logic                               rb_start,
  input  logic                               rb_done,
  output logic [TILES-1:0]                   tile_clk_en,
  output logic [TILES-1:0]                   tile_ins_valid,
  output logic [TILES*WORD_WIDTH-1:0]        tile_ins_word,
  input  logic [TILES-1:0]                   tile_err,
  output logic [TILES-1:0]                   imem_read,
  output logic [TILES*8-1:0]                 imem_read_addr,
  input  logic [TILES*WORD_WIDTH-1:0]        imem_read_data,
  output logic [BANKS-1:0]                   fetch_read,
  output logic [BANKS*BANK_WORD_WIDTH-1:0]   fetch_read_word,
  output logic [TILES-1:0]                   xbar_select_valid,
  output logic [TILES*5-1:0]                 xbar_select_bank
);

  // Cycles from START to the first instruction bank read, so that a load write accepted up to START lands first
  localparam logic [2:0] START_CYCLES = 3'd4;
  // Cycles that a tile's clock stays on after the last word has retired, so that its outputs return to idle
  localparam logic [2:0] FLUSH_CYCLES = 3'd6;
  // Cycles after the last issue decision before a barrier decision, so that the level-start word reaches the tiles
  // 6 cycles (7 with two issue steps) after the previous level's last word
  localparam logic [2:0] DRAIN_CYCLES = 3'(3 + ISSUE_STEPS);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_START = 3'd1;
  localparam logic [2:0] STATE_EVAL = 3'd2;
  localparam logic [2:0] STATE_FLUSH = 3'd3;
  localparam logic [2:0] STATE_READBACK = 3'd4;

  logic [2:0] state;
  logic [2:0] wait_count;
  logic job_begin;
  logic job_active_held;
  logic eval_phase;
  logic eval_run;
  logic eval_run_next;
  logic eval_start;
  logic [2:0] drain;
  logic drain_done;
  logic barrier_ready;
  logic level_open;
  logic eval_finish;
  logic [TILES-1:0] tile_err_seen;

  logic [TILES-1:0] ready;
  logic [TILES-1:0] fetch_valid;
  logic [TILES-1:0][4:0] fetch_bank;
  logic [TILES-1:0][BANK_WORD_WIDTH-1:0] fetch_word;
  logic [TILES-1:0] next_fetch_valid;
  logic [TILES-1:0][4:0] next_fetch_bank;
  logic [TILES-1:0] at_level_start;
  logic [TILES-1:0] at_end;
  logic [TILES-1:0] eval_first;
  logic [TILES-1:0] eval_second;
  logic [TILES-1:0] program_overrun;
  logic [TILES-1:0] issue;

  logic eval_step_first;
  logic eval_step_second;
  logic eval_step_late;
  logic eval_step;
  logic eval_started;
  logic [15:0] eval_span;
  logic [15:0] eval_span_next;

  logic job_enable;
  logic job_clock;
  logic eval_enable;
  logic eval_clock;

  assign job_begin = job_start & (state == STATE_IDLE);

  // Clock the job state only while a job is active, and in reset
  // A tile's err stops changing when tile_clk_en falls, two edges or more before job_done rises, so the error
  // flags settle while the gate is still open.
  assign job_enable = job_active | core_rst;

  wre_clock_gate u_job_gate (
    .clock       (clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gated_clock (job_clock)
  );

  // Clock the evaluation registers, program counters and arbiter only from START to the end of the flush, and in
  // reset. rb_start covers the cycle in which a readback-only job clears the program counters.
  assign eval_enable = core_rst | job_start | eval_phase | rb_start;

  wre_clock_gate u_eval_gate (
    .clock       (clk),
    .enable      (eval_enable),
    .test_enable (scan_en),
    .gated_clock (eval_clock)
  );

  // Job state
  always_ff @(posedge job_clock) begin
    if (core_rst) begin
      state <= STATE_IDLE;
      wait_count <= 3'd0;
      eval_phase <= 1'b0;
      rb_start <= 1'b0;
      job_done <= 1'b0;
    end else begin
      rb_start <= 1'b0;
      job_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (job_start && job_eval_enable) begin
            state <= STATE_START;
            wait_count <= START_CYCLES - 3'd1;
            eval_phase <= 1'b1;
          end else if (job_start) begin
            state <= STATE_READBACK;
            rb_start <= 1'b1;
          end
        end
        STATE_START: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= STATE_EVAL;
          end
        end
        STATE_EVAL: begin
          if (eval_finish) begin
            state <= STATE_FLUSH;
            wait_count <= FLUSH_CYCLES - 3'd1;
          end
        end
        STATE_FLUSH: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= STATE_READBACK;
            eval_phase <= 1'b0;
            rb_start <= 1'b1;
          end
        end
        STATE_READBACK: begin
          if (rb_done) begin
            state <= STATE_IDLE;
            job_done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Evaluation runs from the end of the start wait until every tile ends
  // The end of the wait is decided a cycle ahead, in the cycle that counts 1.
  always_ff @(posedge eval_clock) begin
    if (core_rst) begin
      eval_start <= 1'b0;
    end else begin
      eval_start <= (state == STATE_START) && (wait_count == 3'd1);
    end
  end

  assign eval_run_next = eval_start | (eval_run & !eval_finish);

  always_ff @(posedge eval_clock) begin
    if (core_rst) begin
      eval_run <= 1'b0;
    end else begin
      eval_run <= eval_run_next;
    end
  end

  // Active from START through the job_done cycle
  always_ff @(posedge job_clock) begin
    if (core_rst) begin
      job_active_held <= 1'b0;
    end else if (job_begin) begin
      job_active_held <= 1'b1;
    end else if (job_done) begin
      job_active_held <= 1'b0;
    end
  end

  assign job_active = job_active_held | job_start;

  // Count ended jobs
  always_ff @(posedge job_clock) begin
    if (core_rst) begin
      job_count <= 16'd0;
    end else if (state == STATE_READBACK && rb_done) begin
      job_count <= job_count + 16'd1;
    end
  end

  // Tile clock enables, one register a tile
  always_ff @(posedge eval_clock) begin
    if (core_rst) begin
      tile_clk_en <= '0;
    end else if (job_begin && job_eval_enable) begin
      tile_clk_en <= '1;
    end else if (state == STATE_FLUSH && wait_count == 3'd0) begin
      tile_clk_en <= '0;
    end
  end

  // Program counters and word stages
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    wre_sched_tile u_tile (
      .clk              (eval_clock),
      .core_rst         (core_rst),
      .scan_en          (scan_en),
      .job_clear        (job_begin),
      .run              (eval_run),
      .run_next         (eval_run_next),
      .level_open       (level_open),
      .issue            (issue[t]),
      .imem_read        (imem_read[t]),
      .imem_read_addr   (imem_read_addr[8*t +: 8]),
      .imem_read_data   (imem_read_data[WORD_WIDTH*t +: WORD_WIDTH]),
      .ready            (ready[t]),
      .fetch_valid      (fetch_valid[t]),
      .fetch_bank       (fetch_bank[t]),
      .fetch_word       (fetch_word[t]),
      .next_fetch_valid (next_fetch_valid[t]),
      .next_fetch_bank  (next_fetch_bank[t]),
      .at_level_start   (at_level_start[t]),
      .at_end           (at_end[t]),
      .eval_first       (eval_first[t]),
      .eval_second      (eval_second[t]),
      .program_overrun  (program_overrun[t]),
      .ins_valid        (tile_ins_valid[t]),
      .ins_word         (tile_ins_word[WORD_WIDTH*t +: WORD_WIDTH])
    );
  end

  // Fetch arbitration and issue
  wre_sched_arbiter u_arbiter (
    .clk               (eval_clock),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .job_clear         (job_begin),
    .run               (eval_run),
    .ready             (ready),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_word        (fetch_word),
    .next_fetch_valid  (next_fetch_valid),
    .next_fetch_bank   (next_fetch_bank),
    .issue             (issue),
    .fetch_read        (fetch_read),
    .fetch_read_word   (fetch_read_word),
    .xbar_select_valid (xbar_select_valid),
    .xbar_select_bank  (xbar_select_bank)
  );

  // Level barrier
  // Every tile waits at a level start or END, and the last issued word has retired.
  assign barrier_ready = eval_run & (&(at_level_start | at_end)) & drain_done;
  assign level_open = barrier_ready & !(|at_end);
  assign eval_finish = barrier_ready & (|at_end);

  // Count down from the last issue
  always_ff @(posedge eval_clock) begin
    if (core_rst) begin
      drain <= 3'd0;
    end else if (|issue) begin
      drain <= DRAIN_CYCLES;
    end else if (!drain_done) begin
      drain <= drain - 3'd1;
    end
  end

  assign drain_done = drain == 3'd0;

  // Tile errors
  always_ff @(posedge job_clock) begin
    if (core_rst) begin
      tile_err_seen <= '0;
    end else begin
      tile_err_seen <= tile_err;
    end
  end

  // Job flags
  always_ff @(posedge job_clock) begin
    if (core_rst || job_begin) begin
      err_conflict <= 1'b0;
      err_levels <= 1'b0;
      err_program <= 1'b0;
    end else begin
      if (|tile_err_seen) begin
        err_conflict <= 1'b1;
      end
      if (eval_finish && (|at_level_start)) begin
        err_levels <= 1'b1;
      end
      if (|program_overrun) begin
        err_program <= 1'b1;
      end
    end
  end

  // Mark cycles with an EVAL slot at the tiles
  // The second step of a two-step word reaches the lanes one cycle after its first.
  always_ff @(posedge eval_clock) begin
    if (core_rst) begin
      eval_step_first <= 1'b0;
      eval_step_second <= 1'b0;
      eval_step_late <= 1'b0;
    end else begin
      eval_step_first <= |(issue & eval_first);
      eval_step_second <= |(issue & eval_second);
      eval_step_late <= eval_step_second;
    end
  end

  assign eval_step = eval_step_first | eval_step_late;

  // Measure the EVAL issue span
  assign eval_span_next = (eval_span == 16'hffff) ? eval_span : eval_span + 16'd1;

  always_ff @(posedge eval_clock) begin
    if (core_rst || job_begin) begin
      eval_started <= 1'b0;
      eval_span <= 16'd0;
      eval_cycles <= 16'd0;
    end else if (eval_step && !eval_started) begin
      eval_started <= 1'b1;
      eval_span <= 16'd2;
      eval_cycles <= 16'd1;
    end else if (eval_step) begin
      eval_span <= eval_span_next;
      eval_cycles <= eval_span;
    end else if (eval_started && eval_phase) begin
      eval_span <= eval_span_next;
    end
  end

endmodule

// Scheduler against release 1.2

module release_sched
  import wre_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_early,
  input  logic                        job_start,
  input  logic                        job_eval_enable,
  input  logic                        rb_done,
  input  logic [TILES*WORD_WIDTH-1:0] imem_read_data,
  input  logic [TILES-1:0]            tile_collision,
  input  logic                        ld_valid,
  input  logic                        request_waiting,
  input  logic                        bist_active
);

  logic                              power_up = 1'b1;
  logic                              checking;
  logic                              reset_done = 1'b0;
  logic                              core_rst = 1'b1;
  logic [2:0]                        reset_age = 3'd0;
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  tile_err;
  logic                              core_clock_gated;
  logic                              clock_on_next;

  logic                              new_job_active;
  logic                              new_job_done;
  logic                              new_err_conflict;
  logic                              new_err_levels;
  logic                              new_err_program;
  logic [15:0]                       new_eval_cycles;
  logic [15:0]                       new_job_count;
  logic                              new_rb_start;
  logic [TILES-1:0]                  new_tile_clk_en;
  logic [TILES-1:0]                  new_tile_ins_valid;
  logic [TILES*WORD_WIDTH-1:0]       new_tile_ins_word;
  logic [TILES-1:0]                  new_imem_read;
  logic [TILES*8-1:0]                new_imem_read_addr;
  logic [BANKS-1:0]                  new_fetch_read;
  logic [BANKS*BANK_WORD_WIDTH-1:0]  new_fetch_read_word;
  logic [TILES-1:0]                  new_select_valid;
  logic [TILES*5-1:0]                new_select_bank;

  logic                              old_job_active;
  logic                              old_job_done;
  logic                              old_err_conflict;
  logic                              old_err_levels;
  logic                              old_err_program;
  logic [15:0]                       old_eval_cycles;
  logic [15:0]                       old_job_count;
  logic                              old_rb_start;
  logic [TILES-1:0]                  old_tile_clk_en;
  logic [TILES-1:0]                  old_tile_ins_valid;
  logic [TILES*WORD_WIDTH-1:0]       old_tile_ins_word;
  logic [TILES-1:0]                  old_imem_read;
  logic [TILES*8-1:0]                old_imem_read_addr;
  logic [BANKS-1:0]                  old_fetch_read;
  logic [BANKS*BANK_WORD_WIDTH-1:0]  old_fetch_read_word;
  logic [TILES-1:0]                  old_select_valid;
  logic [TILES*5-1:0]                old_select_bank;

  // Core and tile reset registers and the root gate, as in the top
  always_ff @(posedge clk) begin
    core_rst <= core_rst_early;
    tile_rst_n <= {TILES{!core_rst}};
  end

  wre_core_gate u_core_gate (
    .clock           (clk),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .ld_valid        (ld_valid),
    .request_waiting (request_waiting),
    .job_active      (new_job_active),
    .bist_active     (bist_active),
    .clock_on_next   (clock_on_next),
    .gated_clock     (core_clock_gated)
  );

  // Each tile's error flag, behind the tile's root gate
  // The tile's own logic is left free: a conflict may come in any cycle in which the tile is clocked.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (new_tile_clk_en[tile] || !tile_rst_n[tile]) begin
        tile_err[tile] <= tile_rst_n[tile] && tile_collision[tile];
      end
    end
  end

  wre_sched u_new (
    .clk               (core_clock_gated),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .job_start         (job_start),
    .job_eval_enable   (job_eval_enable),
    .job_active        (new_job_active),
    .job_done          (new_job_done),
    .err_conflict      (new_err_conflict),
    .err_levels        (new_err_levels),
    .err_program       (new_err_program),
    .eval_cycles       (new_eval_cycles),
    .job_count         (new_job_count),
    .rb_start          (new_rb_start),
    .rb_done           (rb_done),
    .tile_clk_en       (new_tile_clk_en),
    .tile_ins_valid    (new_tile_ins_valid),
    .tile_ins_word     (new_tile_ins_word),
    .tile_err          (tile_err),
    .imem_read         (new_imem_read),
    .imem_read_addr    (new_imem_read_addr),
    .imem_read_data    (imem_read_data),
    .fetch_read        (new_fetch_read),
    .fetch_read_word   (new_fetch_read_word),
    .xbar_select_valid (new_select_valid),
    .xbar_select_bank  (new_select_bank)
  );

  rel_wre_sched u_old (
    .clk               (core_clock_gated),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .job_start         (job_start),
    .job_eval_enable   (job_eval_enable),
    .job_active        (old_job_active),
    .job_done          (old_job_done),
    .err_conflict      (old_err_conflict),
    .err_levels        (old_err_levels),
    .err_program       (old_err_program),
    .eval_cycles       (old_eval_cycles),
    .job_count         (old_job_count),
    .rb_start          (old_rb_start),
    .rb_done           (rb_done),
    .tile_clk_en       (old_tile_clk_en),
    .tile_ins_valid    (old_tile_ins_valid),
    .tile_ins_word     (old_tile_ins_word),
    .tile_err          (tile_err),
    .imem_read         (old_imem_read),
    .imem_read_addr    (old_imem_read_addr),
    .imem_read_data    (imem_read_data),
    .fetch_read        (old_fetch_read),
    .fetch_read_word   (old_fetch_read_word),
    .xbar_select_valid (old_select_valid),
    .xbar_select_bank  (old_select_bank)
  );

  // Start both from one state, in reset
  // A reset lasts at least four cycles, far less than the specification's 24 ns, so that the root gate opens and
  // the tiles' resets act before the scheduler leaves its own.
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (!core_rst_early) begin
      reset_age <= 3'd0;
    end else if (reset_age != 3'd4) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  assign checking = !power_up;

  // Mark the first reset that passes the root gate
  always_ff @(posedge core_clock_gated) begin
    if (core_rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (power_up) begin
      assume (core_rst_early);
`include "power_up.svh"
    end
    if (reset_age != 3'd0 && reset_age != 3'd4) begin
      assume (core_rst_early);
    end
  end

  // Compare the outputs and every register
  always_comb begin
    if (checking) begin
      assert (new_job_active == old_job_active);
      assert (new_job_done == old_job_done);
      assert (new_err_conflict == old_err_conflict);
      assert (new_err_levels == old_err_levels);
      assert (new_err_program == old_err_program);
      assert (new_eval_cycles == old_eval_cycles);
      assert (new_job_count == old_job_count);
      assert (new_rb_start == old_rb_start);
      assert (new_tile_clk_en == old_tile_clk_en);
      assert (new_tile_ins_valid == old_tile_ins_valid);
      assert (new_tile_ins_word == old_tile_ins_word);
      assert (new_imem_read == old_imem_read);
      assert (new_imem_read_addr == old_imem_read_addr);
      assert (new_fetch_read == old_fetch_read);
      assert (new_fetch_read_word == old_fetch_read_word);
      assert (new_select_valid == old_select_valid);
      assert (new_select_bank == old_select_bank);
`include "registers.svh"
    end
  end

  // Hold the induction to reachable states
  // The root gate opens on the second edge of a reset at the latest, and a reset has cleared the tiles' flags
  // before it ends.
  always_comb begin
    if (checking && !reset_done) begin
      assert (core_rst && u_core_gate.clock_on && reset_age == 3'd1);
    end
    if (reset_age != 3'd0) begin
      assert (core_rst);
    end
    if (reset_age >= 3'd2) begin
      assert (tile_rst_n == '0);
    end
    if (reset_age >= 3'd3 || (!core_rst && tile_rst_n != '1)) begin
      assert (tile_err == '0);
    end
  end

  // The job state and the evaluation registers agree: the evaluation runs in the state of that name, and every
  // strobe behind the evaluation gate is low outside START to FLUSH. Outside a job the flags are settled.
  always_comb begin
    if (reset_done && !core_rst) begin
      assert (u_new.state <= 3'd4);
      assert (u_new.eval_phase == (u_new.state == 3'd1 || u_new.state == 3'd2 || u_new.state == 3'd3));
      assert (u_new.eval_start == (u_new.state == 3'd1 && u_new.wait_count == 3'd0));
      assert (u_new.state != 3'd1 || u_new.wait_count <= 3'd3);
      assert (u_new.eval_run == (u_new.state == 3'd2));
      assert (u_new.tile_clk_en == (u_new.eval_phase ? '1 : '0));
      assert (u_new.state == 3'd2 || u_new.state == 3'd3 || u_new.drain == 3'd0);
      assert (u_new.state != 3'd3 || {1'b0, u_new.drain} <= {1'b0, u_new.wait_count} + 4'd1);
      assert (u_new.state == 3'd2 || (u_new.state == 3'd3 && u_new.wait_count == 3'd5)
              || (!u_new.eval_step_first && !u_new.eval_step_second));
      assert (u_new.state == 3'd2 || (u_new.state == 3'd3 && u_new.wait_count >= 3'd4) || !u_new.eval_step_late);
      assert (u_new.eval_phase || (u_new.u_arbiter.fetch_read == '0 && u_new.u_arbiter.xbar_select_valid == '0));
      assert (u_new.job_active_held || (u_new.state == 3'd0 && !u_new.job_done && !u_new.rb_start));
      assert (!u_new.job_active_held || u_core_gate.clock_on);
      assert (!u_new.job_done || u_new.state == 3'd0);
      assert (!u_new.rb_start || u_new.state == 3'd4);
      assert (u_new.job_active_held || u_new.tile_err_seen == tile_err);
      assert (!u_new.job_done || u_new.tile_err_seen == tile_err);
      assert (u_new.job_active_held || u_new.tile_err_seen == '0 || u_new.err_conflict);
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always_comb begin
      if (reset_done && !core_rst) begin
        assert (!u_new.g_tile[tile].u_tile.clear || u_new.state == 3'd1 || (u_new.state == 3'd4 && u_new.rb_start));
        assert (!u_new.g_tile[tile].u_tile.ready || u_new.eval_run);
        assert (!u_new.g_tile[tile].u_tile.ins_valid || u_new.eval_phase);
      end
    end
  end

endmodule

// Load unit against release 1.2

module release_load (
  input  logic         clk,
  input  logic         core_rst_pre,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  input  logic         ld_last,
  input  logic         load_stop,
  input  logic         job_start,
  input  logic         request_waiting,
  input  logic         job_active,
  input  logic         bist_active
);

  logic         power_up = 1'b1;
  logic         checking;
  logic         reset_done = 1'b0;
  logic         core_rst_early = 1'b1;
  logic         core_rst = 1'b1;
  logic [2:0]   reset_age = 3'd0;
  logic         core_clock_gated;
  logic         clock_on_next;

  function automatic logic one_hot(input logic [7:0] value);
    return value != 8'd0 && (value & (value - 8'd1)) == 8'd0;
  endfunction

  logic         new_ld_ready;
  logic         new_load_idle;
  logic [7:0]   new_imem_write;
  logic [7:0]   new_imem_addr;
  logic         new_vmem_write;
  logic [2:0]   new_vmem_tile;
  logic [6:0]   new_vmem_word;
  logic [255:0] new_load_data;
  logic [7:0]   new_load_select;
  logic         new_load_error;
  logic [15:0]  new_load_count;

  logic         old_ld_ready;
  logic         old_load_idle;
  logic [7:0]   old_imem_write;
  logic [7:0]   old_imem_addr;
  logic [255:0] old_imem_data;
  logic         old_vmem_write;
  logic [2:0]   old_vmem_tile;
  logic [6:0]   old_vmem_word;
  logic [255:0] old_vmem_data;
  logic         old_load_error;
  logic [15:0]  old_load_count;

  // Core reset registers and root gate, as in the top
  always_ff @(posedge clk) begin
    core_rst_early <= core_rst_pre;
    core_rst <= core_rst_early;
  end

  wre_core_gate u_core_gate (
    .clock           (clk),
    .scan_en         (1'b0),
    .core_rst        (core_rst),
    .ld_valid        (ld_valid),
    .request_waiting (request_waiting),
    .job_active      (job_active),
    .bist_active     (bist_active),
    .clock_on_next   (clock_on_next),
    .gated_clock     (core_clock_gated)
  );

  wre_load u_new (
    .clk             (core_clock_gated),
    .core_rst_pre    (core_rst_pre),
    .core_rst_early  (core_rst_early),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .free_clk        (clk),
    .clock_on_next   (clock_on_next),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_last         (ld_last),
    .ld_ready        (new_ld_ready),
    .load_stop       (load_stop),
    .load_idle       (new_load_idle),
    .job_start       (job_start),
    .load_imem_write (new_imem_write),
    .load_imem_addr  (new_imem_addr),
    .load_vmem_write (new_vmem_write),
    .load_vmem_tile  (new_vmem_tile),
    .load_vmem_word  (new_vmem_word),
    .load_data       (new_load_data),
    .load_select     (new_load_select),
    .load_error      (new_load_error),
    .load_count      (new_load_count)
  );

  rel_wre_load u_old (
    .clk             (core_clock_gated),
    .core_rst_pre    (core_rst_pre),
    .core_rst_early  (core_rst_early),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .free_clk        (clk),
    .clock_on_next   (clock_on_next),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_last         (ld_last),
    .ld_ready        (old_ld_ready),
    .load_stop       (load_stop),
    .load_idle       (old_load_idle),
    .job_start       (job_start),
    .load_imem_write (old_imem_write),
    .load_imem_addr  (old_imem_addr),
    .load_imem_data  (old_imem_data),
    .load_vmem_write (old_vmem_write),
    .load_vmem_tile  (old_vmem_tile),
    .load_vmem_word  (old_vmem_word),
    .load_vmem_data  (old_vmem_data),
    .load_error      (old_load_error),
    .load_count      (old_load_count)
  );

  // Start both from one state, in reset
  // A reset lasts at least four cycles, far less than the specification's 24 ns, so that the root gate opens and
  // the unit sees it.
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (!core_rst_pre) begin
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
      assume (core_rst_pre);
`include "power_up.svh"
    end
    if (reset_age != 3'd0 && reset_age != 3'd4) begin
      assume (core_rst_pre);
    end
  end

  // Compare the outputs and every register
  // The release's two write data outputs became one, which both must equal.
  always_comb begin
    if (checking) begin
      assert (new_ld_ready == old_ld_ready);
      assert (new_load_idle == old_load_idle);
      assert (new_imem_write == old_imem_write);
      assert (new_imem_addr == old_imem_addr);
      assert (new_vmem_write == old_vmem_write);
      assert (new_vmem_tile == old_vmem_tile);
      assert (new_vmem_word == old_vmem_word);
      assert (new_load_data == old_imem_data);
      assert (new_load_data == old_vmem_data);
      assert (new_load_error == old_load_error);
      assert (new_load_count == old_load_count);
`include "registers.svh"
    end
  end

  // Hold the induction to reachable states
  // The root gate opens on the second edge of a reset at the latest. The framing never takes its fourth code, and
  // the count step follows a write strobe, which keeps the control gate open for it. A packet in progress has a
  // one-hot tile.
  always_comb begin
    if (checking && !reset_done) begin
      assert (core_rst && u_core_gate.clock_on && reset_age == 3'd1);
    end
    if (reset_done) begin
      assert (u_new.state != 2'd3);
      assert (!u_new.count_step || u_new.load_vmem_write || (|u_new.load_imem_write));
      assert (u_new.state != 2'd2 || one_hot(u_new.packet_select));
    end
  end

endmodule

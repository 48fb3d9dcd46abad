// Clock gate hold checks
// Generated file, written by scripts/gate_hold_checks.py from the RTL files of designs/wre_top.json with
// python3 scripts/gate_hold_checks.py --output tb/wre_gate_hold_checks.sv (make gate-hold-checks)
// Edit the script, not this file.

`timescale 1ns/1ps

// Registers behind each gate: first those that the gate takes off the root clock, then those already
// behind a gate of their own that now sits below it, and those loaded from a net that the reference forces
`define GATE_HOLD_BIST(top) { \
  top.u_mbist.running, \
  top.u_mbist.group, \
  top.u_mbist.element, \
  top.u_mbist.address, \
  top.u_mbist.second, \
  top.u_mbist.drain, \
  top.u_mbist.bist_active, \
  top.u_mbist.bist_done, \
  top.u_mbist.bist_imem_read, \
  top.u_mbist.bist_imem_write, \
  top.u_mbist.bist_address, \
  top.u_mbist.bist_data, \
  top.u_mbist.read_expect, \
  top.u_mbist.bist_imem_check, \
  top.u_mbist.bist_vmem_check, \
  top.u_mbist.bist_expect, \
  top.u_mbist.error_seen, \
  top.u_mbist.bist_fail \
}

`define GATE_HOLD_BIST_STAGE(top) { \
  top.tile_bist_active, \
  top.tile_bist_read, \
  top.tile_bist_write, \
  top.tile_bist_imem_check, \
  top.tile_bist_vmem_check, \
  top.tile_bist_address, \
  top.tile_bist_data, \
  top.tile_bist_expect, \
  top.u_vstore.u_bank0.half_error, \
  top.u_vstore.u_bank0.bist_error, \
  top.u_vstore.u_bank1.half_error, \
  top.u_vstore.u_bank1.bist_error, \
  top.u_vstore.u_bank2.half_error, \
  top.u_vstore.u_bank2.bist_error, \
  top.u_vstore.u_bank3.half_error, \
  top.u_vstore.u_bank3.bist_error, \
  top.u_vstore.u_bank4.half_error, \
  top.u_vstore.u_bank4.bist_error, \
  top.u_vstore.u_bank5.half_error, \
  top.u_vstore.u_bank5.bist_error, \
  top.u_vstore.u_bank6.half_error, \
  top.u_vstore.u_bank6.bist_error, \
  top.u_vstore.u_bank7.half_error, \
  top.u_vstore.u_bank7.bist_error, \
  top.u_vstore.u_bank8.half_error, \
  top.u_vstore.u_bank8.bist_error, \
  top.u_vstore.u_bank9.half_error, \
  top.u_vstore.u_bank9.bist_error, \
  top.u_vstore.u_bank10.half_error, \
  top.u_vstore.u_bank10.bist_error, \
  top.u_vstore.u_bank11.half_error, \
  top.u_vstore.u_bank11.bist_error, \
  top.u_vstore.u_bank12.half_error, \
  top.u_vstore.u_bank12.bist_error, \
  top.u_vstore.u_bank13.half_error, \
  top.u_vstore.u_bank13.bist_error, \
  top.u_vstore.u_bank14.half_error, \
  top.u_vstore.u_bank14.bist_error, \
  top.u_vstore.u_bank15.half_error, \
  top.u_vstore.u_bank15.bist_error, \
  top.u_vstore.u_bank16.half_error, \
  top.u_vstore.u_bank16.bist_error, \
  top.u_vstore.u_bank17.half_error, \
  top.u_vstore.u_bank17.bist_error, \
  top.u_vstore.u_bank18.half_error, \
  top.u_vstore.u_bank18.bist_error, \
  top.u_vstore.u_bank19.half_error, \
  top.u_vstore.u_bank19.bist_error, \
  top.u_vstore.u_bank20.half_error, \
  top.u_vstore.u_bank20.bist_error, \
  top.u_vstore.u_bank21.half_error, \
  top.u_vstore.u_bank21.bist_error, \
  top.u_vstore.u_bank22.half_error, \
  top.u_vstore.u_bank22.bist_error, \
  top.u_vstore.u_bank23.half_error, \
  top.u_vstore.u_bank23.bist_error, \
  top.u_vstore.u_bank24.half_error, \
  top.u_vstore.u_bank24.bist_error, \
  top.u_vstore.u_bank25.half_error, \
  top.u_vstore.u_bank25.bist_error, \
  top.u_vstore.u_bank26.half_error, \
  top.u_vstore.u_bank26.bist_error, \
  top.u_vstore.u_bank27.half_error, \
  top.u_vstore.u_bank27.bist_error, \
  top.u_vstore.u_bank28.half_error, \
  top.u_vstore.u_bank28.bist_error, \
  top.u_vstore.u_bank29.half_error, \
  top.u_vstore.u_bank29.bist_error, \
  top.u_vstore.u_bank30.half_error, \
  top.u_vstore.u_bank30.bist_error, \
  top.u_vstore.u_bank31.half_error, \
  top.u_vstore.u_bank31.bist_error, \
  top.u_imem0.group_error, \
  top.u_imem0.bist_error, \
  top.u_imem1.group_error, \
  top.u_imem1.bist_error, \
  top.u_imem2.group_error, \
  top.u_imem2.bist_error, \
  top.u_imem3.group_error, \
  top.u_imem3.bist_error, \
  top.u_imem4.group_error, \
  top.u_imem4.bist_error, \
  top.u_imem5.group_error, \
  top.u_imem5.bist_error, \
  top.u_imem6.group_error, \
  top.u_imem6.bist_error, \
  top.u_imem7.group_error, \
  top.u_imem7.bist_error \
}

`define GATE_HOLD_SCHED_JOB(top) { \
  top.u_sched.state, \
  top.u_sched.wait_count, \
  top.u_sched.eval_phase, \
  top.u_sched.rb_start, \
  top.u_sched.job_done, \
  top.u_sched.job_active_held, \
  top.u_sched.job_count, \
  top.u_sched.tile_err_seen, \
  top.u_sched.err_conflict, \
  top.u_sched.err_levels, \
  top.u_sched.err_program \
}

`define GATE_HOLD_SCHED_EVAL(top) { \
  top.u_sched.eval_start, \
  top.u_sched.eval_run, \
  top.u_sched.tile_clk_en, \
  top.u_sched.drain, \
  top.u_sched.eval_step_first, \
  top.u_sched.eval_step_second, \
  top.u_sched.eval_step_late, \
  top.u_sched.eval_started, \
  top.u_sched.eval_span, \
  top.u_sched.eval_cycles, \
  top.u_sched.g_tile[0].u_tile.clear, \
  top.u_sched.g_tile[0].u_tile.read_pc, \
  top.u_sched.g_tile[0].u_tile.read_valid, \
  top.u_sched.g_tile[0].u_tile.word_valid, \
  top.u_sched.g_tile[0].u_tile.level_pass, \
  top.u_sched.g_tile[0].u_tile.stopped, \
  top.u_sched.g_tile[0].u_tile.ready, \
  top.u_sched.g_tile[0].u_tile.ins_valid, \
  top.u_sched.g_tile[1].u_tile.clear, \
  top.u_sched.g_tile[1].u_tile.read_pc, \
  top.u_sched.g_tile[1].u_tile.read_valid, \
  top.u_sched.g_tile[1].u_tile.word_valid, \
  top.u_sched.g_tile[1].u_tile.level_pass, \
  top.u_sched.g_tile[1].u_tile.stopped, \
  top.u_sched.g_tile[1].u_tile.ready, \
  top.u_sched.g_tile[1].u_tile.ins_valid, \
  top.u_sched.g_tile[2].u_tile.clear, \
  top.u_sched.g_tile[2].u_tile.read_pc, \
  top.u_sched.g_tile[2].u_tile.read_valid, \
  top.u_sched.g_tile[2].u_tile.word_valid, \
  top.u_sched.g_tile[2].u_tile.level_pass, \
  top.u_sched.g_tile[2].u_tile.stopped, \
  top.u_sched.g_tile[2].u_tile.ready, \
  top.u_sched.g_tile[2].u_tile.ins_valid, \
  top.u_sched.g_tile[3].u_tile.clear, \
  top.u_sched.g_tile[3].u_tile.read_pc, \
  top.u_sched.g_tile[3].u_tile.read_valid, \
  top.u_sched.g_tile[3].u_tile.word_valid, \
  top.u_sched.g_tile[3].u_tile.level_pass, \
  top.u_sched.g_tile[3].u_tile.stopped, \
  top.u_sched.g_tile[3].u_tile.ready, \
  top.u_sched.g_tile[3].u_tile.ins_valid, \
  top.u_sched.g_tile[4].u_tile.clear, \
  top.u_sched.g_tile[4].u_tile.read_pc, \
  top.u_sched.g_tile[4].u_tile.read_valid, \
  top.u_sched.g_tile[4].u_tile.word_valid, \
  top.u_sched.g_tile[4].u_tile.level_pass, \
  top.u_sched.g_tile[4].u_tile.stopped, \
  top.u_sched.g_tile[4].u_tile.ready, \
  top.u_sched.g_tile[4].u_tile.ins_valid, \
  top.u_sched.g_tile[5].u_tile.clear, \
  top.u_sched.g_tile[5].u_tile.read_pc, \
  top.u_sched.g_tile[5].u_tile.read_valid, \
  top.u_sched.g_tile[5].u_tile.word_valid, \
  top.u_sched.g_tile[5].u_tile.level_pass, \
  top.u_sched.g_tile[5].u_tile.stopped, \
  top.u_sched.g_tile[5].u_tile.ready, \
  top.u_sched.g_tile[5].u_tile.ins_valid, \
  top.u_sched.g_tile[6].u_tile.clear, \
  top.u_sched.g_tile[6].u_tile.read_pc, \
  top.u_sched.g_tile[6].u_tile.read_valid, \
  top.u_sched.g_tile[6].u_tile.word_valid, \
  top.u_sched.g_tile[6].u_tile.level_pass, \
  top.u_sched.g_tile[6].u_tile.stopped, \
  top.u_sched.g_tile[6].u_tile.ready, \
  top.u_sched.g_tile[6].u_tile.ins_valid, \
  top.u_sched.g_tile[7].u_tile.clear, \
  top.u_sched.g_tile[7].u_tile.read_pc, \
  top.u_sched.g_tile[7].u_tile.read_valid, \
  top.u_sched.g_tile[7].u_tile.word_valid, \
  top.u_sched.g_tile[7].u_tile.level_pass, \
  top.u_sched.g_tile[7].u_tile.stopped, \
  top.u_sched.g_tile[7].u_tile.ready, \
  top.u_sched.g_tile[7].u_tile.ins_valid, \
  top.u_sched.u_arbiter.order, \
  top.u_sched.u_arbiter.fetch_read, \
  top.u_sched.u_arbiter.xbar_select_valid \
}
`define GATE_HOLD_SCHED_EVAL_NESTED(top) { \
  top.u_sched.g_tile[0].u_tile.word, \
  top.u_sched.g_tile[0].u_tile.decision_end, \
  top.u_sched.g_tile[0].u_tile.decision_level, \
  top.u_sched.g_tile[0].u_tile.decision_eval_first, \
  top.u_sched.g_tile[0].u_tile.decision_eval_second, \
  top.u_sched.g_tile[0].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[0].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[0].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[1].u_tile.word, \
  top.u_sched.g_tile[1].u_tile.decision_end, \
  top.u_sched.g_tile[1].u_tile.decision_level, \
  top.u_sched.g_tile[1].u_tile.decision_eval_first, \
  top.u_sched.g_tile[1].u_tile.decision_eval_second, \
  top.u_sched.g_tile[1].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[1].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[1].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[2].u_tile.word, \
  top.u_sched.g_tile[2].u_tile.decision_end, \
  top.u_sched.g_tile[2].u_tile.decision_level, \
  top.u_sched.g_tile[2].u_tile.decision_eval_first, \
  top.u_sched.g_tile[2].u_tile.decision_eval_second, \
  top.u_sched.g_tile[2].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[2].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[2].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[3].u_tile.word, \
  top.u_sched.g_tile[3].u_tile.decision_end, \
  top.u_sched.g_tile[3].u_tile.decision_level, \
  top.u_sched.g_tile[3].u_tile.decision_eval_first, \
  top.u_sched.g_tile[3].u_tile.decision_eval_second, \
  top.u_sched.g_tile[3].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[3].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[3].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[4].u_tile.word, \
  top.u_sched.g_tile[4].u_tile.decision_end, \
  top.u_sched.g_tile[4].u_tile.decision_level, \
  top.u_sched.g_tile[4].u_tile.decision_eval_first, \
  top.u_sched.g_tile[4].u_tile.decision_eval_second, \
  top.u_sched.g_tile[4].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[4].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[4].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[5].u_tile.word, \
  top.u_sched.g_tile[5].u_tile.decision_end, \
  top.u_sched.g_tile[5].u_tile.decision_level, \
  top.u_sched.g_tile[5].u_tile.decision_eval_first, \
  top.u_sched.g_tile[5].u_tile.decision_eval_second, \
  top.u_sched.g_tile[5].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[5].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[5].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[6].u_tile.word, \
  top.u_sched.g_tile[6].u_tile.decision_end, \
  top.u_sched.g_tile[6].u_tile.decision_level, \
  top.u_sched.g_tile[6].u_tile.decision_eval_first, \
  top.u_sched.g_tile[6].u_tile.decision_eval_second, \
  top.u_sched.g_tile[6].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[6].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[6].u_tile.decision_fetch_word, \
  top.u_sched.g_tile[7].u_tile.word, \
  top.u_sched.g_tile[7].u_tile.decision_end, \
  top.u_sched.g_tile[7].u_tile.decision_level, \
  top.u_sched.g_tile[7].u_tile.decision_eval_first, \
  top.u_sched.g_tile[7].u_tile.decision_eval_second, \
  top.u_sched.g_tile[7].u_tile.decision_fetch_valid, \
  top.u_sched.g_tile[7].u_tile.decision_fetch_bank, \
  top.u_sched.g_tile[7].u_tile.decision_fetch_word, \
  top.u_sched.u_arbiter.meet_pair, \
  top.u_sched.u_arbiter.fetch_read_word, \
  top.u_sched.u_arbiter.xbar_select_bank \
}

`define GATE_HOLD_XBAR_SELECT(top) { \
  top.u_xbar.valid_1, \
  top.u_xbar.valid_2, \
  top.u_xbar.tile_opd_valid, \
  top.u_xbar.u_west.load, \
  top.u_xbar.u_west.index, \
  top.u_xbar.u_east.load, \
  top.u_xbar.u_east.index \
}
`define GATE_HOLD_XBAR_SELECT_NESTED(top) { \
  top.u_xbar.u_west.g_tile[0].stage_word, \
  top.u_xbar.u_west.g_tile[1].stage_word, \
  top.u_xbar.u_west.g_tile[2].stage_word, \
  top.u_xbar.u_west.g_tile[3].stage_word, \
  top.u_xbar.u_west.g_tile[4].stage_word, \
  top.u_xbar.u_west.g_tile[5].stage_word, \
  top.u_xbar.u_west.g_tile[6].stage_word, \
  top.u_xbar.u_west.g_tile[7].stage_word, \
  top.u_xbar.u_east.g_tile[0].stage_word, \
  top.u_xbar.u_east.g_tile[1].stage_word, \
  top.u_xbar.u_east.g_tile[2].stage_word, \
  top.u_xbar.u_east.g_tile[3].stage_word, \
  top.u_xbar.u_east.g_tile[4].stage_word, \
  top.u_xbar.u_east.g_tile[5].stage_word, \
  top.u_xbar.u_east.g_tile[6].stage_word, \
  top.u_xbar.u_east.g_tile[7].stage_word \
}

`define GATE_HOLD_VSTORE_REQUEST(top) { \
  top.u_vstore.readback_tile, \
  top.u_vstore.readback_word, \
  top.u_vstore.readback_select, \
  top.u_vstore.rb_read_data_valid \
}

`define GATE_HOLD_LOAD_CONTROL(top) { \
  top.u_load.header_bad_q, \
  top.u_load.state, \
  top.u_load.packet_program, \
  top.u_load.packet_tile, \
  top.u_load.packet_select, \
  top.u_load.packet_address, \
  top.u_load.packet_remaining, \
  top.u_load.load_imem_write, \
  top.u_load.load_vmem_write, \
  top.u_load.write_address, \
  top.u_load.write_tile, \
  top.u_load.write_select, \
  top.u_load.load_error, \
  top.u_load.count_step, \
  top.u_load.load_count \
}

module wre_gate_hold_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         ld_valid,
  input logic [255:0] ld_data,
  input logic         ld_last,
  input logic         ld_ready,
  input logic         wf_valid,
  input logic [255:0] wf_data,
  input logic         wf_last,
  input logic         wf_ready,
  input logic         hclk,
  input logic         hresetn,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic         ahb_hmastlock,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_irq,
  input logic         scan_clk_g0,
  input logic         scan_clk_g1,
  input logic         scan_clk_g2,
  input logic         scan_clk_g3,
  input logic         scan_clk_g4,
  input logic         test_mode,
  input logic         scan_en,
  input logic [35:0]  scan_in,
  input logic [35:0]  scan_out
);
  localparam int GATES = 7;
  localparam int REPORTS = 5;

  logic         reference_ld_ready;
  logic         reference_wf_valid;
  logic [255:0] reference_wf_data;
  logic         reference_wf_last;
  logic         reference_hreadyout;
  logic         reference_hresp;
  logic [31:0]  reference_hrdata;
  logic         reference_irq;
  logic [35:0]  reference_scan_out;

  // Reference copy on the same inputs
  // From the end of the first reset its new gates are held open, so its registers load as they did before the
  // gates were added. The isolated buffer input of the reference is the store's data as before.
  wre_top u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .ld_valid      (ld_valid),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_ready      (reference_ld_ready),
    .wf_valid      (reference_wf_valid),
    .wf_data       (reference_wf_data),
    .wf_last       (reference_wf_last),
    .wf_ready      (wf_ready),
    .hclk          (hclk),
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
    .ahb_hreadyout (reference_hreadyout),
    .ahb_hresp     (reference_hresp),
    .ahb_hrdata    (reference_hrdata),
    .ahb_irq       (reference_irq),
    .scan_clk_g0   (scan_clk_g0),
    .scan_clk_g1   (scan_clk_g1),
    .scan_clk_g2   (scan_clk_g2),
    .scan_clk_g3   (scan_clk_g3),
    .scan_clk_g4   (scan_clk_g4),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  string gate_name [GATES];
  int    gate_flops [GATES];
  logic  [GATES-1:0] enable;
  logic  [GATES-1:0] closed_at_edge;
  logic  [GATES-1:0] differs;
  longint closed_cycles [GATES];
  longint closed_checked [GATES];
  int    failures [GATES];
  int    output_failures = 0;
  longint root_cycles = 0;
  bit    root_edge = 1'b0;
  bit    checking = 1'b0;
  real   count_from_ns = 0.0;
  real   count_to_ns = 1.0e12;

  // Name the gates and count the flip-flops that each takes off the root clock
  // The closed shares are counted between +gate_hold_from_ns and +gate_hold_to_ns, by default over the whole run.
  initial begin
    void'($value$plusargs("gate_hold_from_ns=%f", count_from_ns));
    void'($value$plusargs("gate_hold_to_ns=%f", count_to_ns));
    gate_name[0] = "u_mbist.u_gate";
    gate_flops[0] = $bits(`GATE_HOLD_BIST(u_reference));
    gate_name[1] = "u_bist_stage_gate";
    gate_flops[1] = $bits(`GATE_HOLD_BIST_STAGE(u_reference));
    gate_name[2] = "u_sched.u_job_gate";
    gate_flops[2] = $bits(`GATE_HOLD_SCHED_JOB(u_reference));
    gate_name[3] = "u_sched.u_eval_gate";
    gate_flops[3] = $bits(`GATE_HOLD_SCHED_EVAL(u_reference));
    gate_name[4] = "u_xbar.u_select_gate";
    gate_flops[4] = $bits(`GATE_HOLD_XBAR_SELECT(u_reference));
    gate_name[5] = "u_vstore.u_request_gate";
    gate_flops[5] = $bits(`GATE_HOLD_VSTORE_REQUEST(u_reference));
    gate_name[6] = "u_load.u_control_gate";
    gate_flops[6] = $bits(`GATE_HOLD_LOAD_CONTROL(u_reference));
  end

  // Sample the enables of the checked design
  assign enable = {
    wre_top_tb.dut.u_load.control_enable,
    wre_top_tb.dut.u_vstore.request_enable,
    wre_top_tb.dut.u_xbar.select_enable,
    wre_top_tb.dut.u_sched.eval_enable,
    wre_top_tb.dut.u_sched.job_enable,
    wre_top_tb.dut.bist_stage_enable,
    wre_top_tb.dut.u_mbist.gate_enable
  };

  // Hold the reference's gates open once the first reset has ended, while both copies are still equal
  initial begin
    wait (wre_top_tb.dut.core_rst === 1'b1);
    wait (wre_top_tb.dut.core_rst === 1'b0);
    @(negedge wre_top_tb.dut.core_clock);
    force u_reference.u_mbist.gate_enable = 1'b1;
    force u_reference.bist_stage_enable = 1'b1;
    force u_reference.u_sched.job_enable = 1'b1;
    force u_reference.u_sched.eval_enable = 1'b1;
    force u_reference.u_xbar.select_enable = 1'b1;
    force u_reference.u_vstore.request_enable = 1'b1;
    force u_reference.u_load.control_enable = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns: gate hold: reference gates held open, checking starts", $realtime);
  end

  // Note which gates were closed at each edge of the root-gated clock
  always @(posedge wre_top_tb.dut.core_clock_gated) begin
    root_edge = 1'b1;
    for (int gate = 0; gate < GATES; gate++) begin
      closed_at_edge[gate] = (enable[gate] === 1'b0) && (scan_en === 1'b0);
    end
    if (checking && $realtime >= count_from_ns && $realtime < count_to_ns) begin
      root_cycles++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (closed_at_edge[gate]) begin
          closed_cycles[gate]++;
        end
      end
    end
  end

  // Compare each gate's registers with the reference after every edge
  // A register whose gate was closed at the edge must hold what the reference, clocked, computed: its D was its Q.
  always @(negedge wre_top_tb.dut.core_clock) begin
    if (checking) begin
      differs[0] = (`GATE_HOLD_BIST(wre_top_tb.dut) !== `GATE_HOLD_BIST(u_reference));
      differs[1] = (`GATE_HOLD_BIST_STAGE(wre_top_tb.dut) !== `GATE_HOLD_BIST_STAGE(u_reference));
      differs[2] = (`GATE_HOLD_SCHED_JOB(wre_top_tb.dut) !== `GATE_HOLD_SCHED_JOB(u_reference));
      differs[3] = (`GATE_HOLD_SCHED_EVAL(wre_top_tb.dut) !== `GATE_HOLD_SCHED_EVAL(u_reference))
          || (`GATE_HOLD_SCHED_EVAL_NESTED(wre_top_tb.dut) !== `GATE_HOLD_SCHED_EVAL_NESTED(u_reference));
      differs[4] = (`GATE_HOLD_XBAR_SELECT(wre_top_tb.dut) !== `GATE_HOLD_XBAR_SELECT(u_reference))
          || (`GATE_HOLD_XBAR_SELECT_NESTED(wre_top_tb.dut) !== `GATE_HOLD_XBAR_SELECT_NESTED(u_reference));
      differs[5] = (`GATE_HOLD_VSTORE_REQUEST(wre_top_tb.dut) !== `GATE_HOLD_VSTORE_REQUEST(u_reference));
      differs[6] = (`GATE_HOLD_LOAD_CONTROL(wre_top_tb.dut) !== `GATE_HOLD_LOAD_CONTROL(u_reference));
      for (int gate = 0; gate < GATES; gate++) begin
        if (root_edge && closed_at_edge[gate]) begin
          closed_checked[gate]++;
        end
        if (differs[gate]) begin
          failures[gate]++;
          if (failures[gate] <= REPORTS) begin
            $error("%0.3f ns: gate hold: FAIL, a register behind %s differs from the reference (gate %s at the edge)",
                   $realtime, gate_name[gate], closed_at_edge[gate] ? "closed" : "open");
          end
        end
      end
    end
    root_edge = 1'b0;
  end

  // Compare the outputs as well
  always @(negedge clk or negedge hclk) begin
    if (checking && ({ld_ready, wf_valid, wf_data, wf_last, ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq, scan_out}
        !== {reference_ld_ready, reference_wf_valid, reference_wf_data, reference_wf_last, reference_hreadyout,
             reference_hresp, reference_hrdata, reference_irq, reference_scan_out})) begin
      output_failures++;
      if (output_failures <= REPORTS) begin
        $error("%0.3f ns: gate hold: FAIL, an output differs from the reference", $realtime);
      end
    end
  end

  // Report the closed share of each gate and the verdict
  final begin
    int total;
    total = output_failures;
    if (!checking) begin
      $error("gate hold: FAIL, the first reset never ended, so nothing was checked");
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate hold: %s, %0d flip-flops, closed in %0d of %0d root-gate cycles (%0.3f)", gate_name[gate],
               gate_flops[gate], closed_cycles[gate], root_cycles,
               root_cycles > 0 ? real'(closed_cycles[gate]) / real'(root_cycles) : 0.0);
      $display("gate hold: %s, %0d closed edges checked, %0d failures", gate_name[gate], closed_checked[gate],
               failures[gate]);
      total += failures[gate];
    end
    if (checking && total == 0) begin
      $display("gate hold: PASS, %0d root-gate cycles checked", root_cycles);
    end else if (checking) begin
      $error("gate hold: FAIL, %0d cycles with a difference", total);
    end
  end

endmodule

bind wre_top_tb wre_gate_hold_checks u_gate_hold_checks (.*);

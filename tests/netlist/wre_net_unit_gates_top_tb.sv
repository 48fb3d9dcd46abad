// Top unit clock gate capture

`timescale 1ns/1ps

module wre_net_unit_gates_top_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real EDGE_NS = 2.0;
  localparam real ENABLE_DELAY_NS = 0.5;
  localparam real SAMPLE_NS = 0.1;
  localparam int SHOWN_FAILURES = 4;

  logic scan_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  logic ld_valid;
  logic [255:0] ld_data;
  logic ld_last;
  logic wf_ready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire ld_ready;
  wire wf_valid;
  wire [255:0] wf_data;
  wire wf_last;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // Capture mode on the top's own shift group; the tiles' scan clocks stay low.
  wre_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_last(ld_last),
    .ld_ready(ld_ready),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(wf_ready),
    .hclk(1'b0),
    .hresetn(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_clk_g0(1'b0),
    .scan_clk_g1(1'b0),
    .scan_clk_g2(1'b0),
    .scan_clk_g3(1'b0),
    .scan_clk_g4(scan_clock),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Gates, loads, inputs and enable probes, traced from the netlist
  `include "unit_gates.svh"

  logic enable_seen [GATE_COUNT];
  logic target_seen [GATE_COUNT];
  logic root_seen [UNIT_CAPTURES];
  int known [GATE_COUNT];
  int changed [GATE_COUNT];
  int to_unknown [GATE_COUNT];
  int unknown_before [GATE_COUNT];
  int failures;
  string failed_names;

  // Drive the functional inputs from one vector, in the include's order
  task automatic apply_inputs(bit [UNIT_INPUT_WIDTH-1:0] value);
    {ld_valid, ld_data, ld_last, wf_ready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst,
     ahb_hprot, ahb_hmastlock, ahb_hwdata, ahb_hready} = value;
  endtask

  // Run one period with a pulse of the top's scan clock
  task automatic pulse();
    #(EDGE_NS);
    scan_clock = 1'b1;
    #(PERIOD_NS / 2);
    scan_clock = 1'b0;
    #(PERIOD_NS / 2 - EDGE_NS);
  endtask

  // Compare one unloaded bit with the bit that its flip-flop held before the capture
  function automatic void observe(int capture, int chain, int position, logic value);
    int gate;
    logic held;
    gate = GATE_OF[chain][position];
    if (gate < 0 || GATE_CAPTURE[gate] != capture) return;
    held = UNIT_LOAD[capture][chain][UNIT_SHIFTS - UNIT_LENGTH[chain] + position] ^ UNIT_INVERTS[chain];
    if (GATE_TARGET_CHAIN[gate] == chain && GATE_TARGET_POSITION[gate] == position) begin
      target_seen[gate] = value;
    end
    if ($isunknown(held)) begin
      unknown_before[gate]++;
    end else if ($isunknown(value)) begin
      to_unknown[gate]++;
    end else begin
      known[gate]++;
      if (value !== held) changed[gate]++;
    end
  endfunction

  // Shift one load in while the response of the capture before it comes out
  task automatic shift_load(int load);
    for (int shift = 0; shift < UNIT_SHIFTS; shift++) begin
      for (int chain = 0; chain < UNIT_CHAINS; chain++) begin
        if (load > 0 && shift < UNIT_LENGTH[chain]) begin
          observe(load - 1, chain, shift, scan_out[FIRST_CHAIN + chain]);
        end
        scan_in[FIRST_CHAIN + chain] = load < UNIT_CAPTURES ? UNIT_LOAD[load][chain][shift] : 1'b0;
      end
      pulse();
    end
  endtask

  // Capture once with scan_en low and the capture's inputs, sampling the enables just before the edge
  task automatic capture_once(int capture);
    #(ENABLE_DELAY_NS);
    scan_en = 1'b0;
    apply_inputs(UNIT_INPUT[capture]);
    #(PERIOD_NS - ENABLE_DELAY_NS + EDGE_NS - SAMPLE_NS);
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      if (GATE_CAPTURE[gate] == capture) enable_seen[gate] = gate_enable[gate];
    end
    root_seen[capture] = root_enable;
    #(SAMPLE_NS);
    scan_clock = 1'b1;
    $display("unit gate capture wre_top: capture %0d at %0.3f ns, root gate enable %b", capture + 1, $realtime,
             root_seen[capture]);
    #(PERIOD_NS / 2);
    scan_clock = 1'b0;
    #(PERIOD_NS / 2 - EDGE_NS);
    #(ENABLE_DELAY_NS);
    scan_en = 1'b1;
    apply_inputs(UNIT_REST);
    #(PERIOD_NS - ENABLE_DELAY_NS);
  endtask

  // Judge one gate and print its line
  function automatic void judge(int gate);
    bit passed;
    string reason;
    passed = GATE_SOLVED[gate] && enable_seen[gate] === 1'b1;
    if (GATE_KNOWN[gate]) begin
      passed = passed && changed[gate] > 0 && target_seen[gate] === GATE_TARGET_OUT[gate];
    end else begin
      passed = passed && changed[gate] + to_unknown[gate] > 0;
    end
    reason = $sformatf("enable %b at capture %0d, %0d of %0d flip-flops behind it changed, %0d took unknown data",
                       enable_seen[gate], GATE_CAPTURE[gate] + 1, changed[gate], GATE_FLOPS[gate], to_unknown[gate]);
    if (!GATE_SOLVED[gate]) reason = {reason, "; no shifted state was found that opens it"};
    if (GATE_KNOWN[gate] && target_seen[gate] !== GATE_TARGET_OUT[gate]) begin
      reason = {reason, $sformatf("; the flip-flop set to change shows %b, not %b", target_seen[gate],
                                  GATE_TARGET_OUT[gate])};
    end
    if (unknown_before[gate] > 0) reason = {reason, $sformatf("; %0d held unknown bits", unknown_before[gate])};
    if (passed) begin
      $display("unit gate %s: PASS, %s", gate_name(gate), reason);
    end else begin
      $error("unit gate %s: FAIL, %s", gate_name(gate), reason);
      if (failures < SHOWN_FAILURES) failed_names = {failed_names, failures > 0 ? ", " : "", gate_name(gate)};
      failures++;
    end
  endfunction

  initial begin
    apply_inputs(UNIT_REST);
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      enable_seen[gate] = 1'bx;
      target_seen[gate] = 1'bx;
    end
    $display("unit gate capture wre_top: %0d gates, %0d captures, %0d shifts a load on chains %0d to %0d",
             GATE_COUNT, UNIT_CAPTURES, UNIT_SHIFTS, FIRST_CHAIN, FIRST_CHAIN + UNIT_CHAINS - 1);
    #(PERIOD_NS);

    // Load, capture and unload, each unload shifting the next load in
    for (int load = 0; load <= UNIT_CAPTURES; load++) begin
      shift_load(load);
      if (load < UNIT_CAPTURES) capture_once(load);
    end

    // Verdict
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      judge(gate);
    end
    if (failures == 0) begin
      $display("unit gate capture wre_top: PASS, %0d of %0d unit gates opened from shifted state in %0d captures, %s",
               GATE_COUNT, GATE_COUNT, UNIT_CAPTURES, "each with a flip-flop behind it captured");
    end else begin
      $error("unit gate capture wre_top: FAIL, %0d of %0d unit gates failed: %s%s", failures, GATE_COUNT,
             failed_names, failures > SHOWN_FAILURES ? " and more" : "");
    end
    $finish;
  end

endmodule

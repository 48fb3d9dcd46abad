// Katoomba-WRE top-level testbench

`timescale 1ns/1ps

module wre_top_tb;
  import wre_model_pkg::*;
  import wre_tb_pkg::*;

  localparam int LANES = wre_pkg::LANES;

  // Clocks and resets
  real clk_period_ns = 0.714;
  real hclk_period_ns = 2.0;
  real scan_period_ns = 10.0;
  bit clocks_on = 1'b1;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // Test pins
  logic scan_clk_g0 = 1'b0;
  logic scan_clk_g1 = 1'b0;
  logic scan_clk_g2 = 1'b0;
  logic scan_clk_g3 = 1'b0;
  logic scan_clk_g4 = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // Streams
  wire ld_valid;
  wire [255:0] ld_data;
  wire ld_last;
  wire ld_ready;
  wire wf_valid;
  wire [255:0] wf_data;
  wire wf_last;
  wire wf_ready;

  // AHB-Lite
  wire ahb_hsel;
  wire [11:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire ahb_hmastlock;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // The engine is the only slave, so the bus's HREADY is its own.
  assign ahb_hready = ahb_hreadyout;

  wre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_last(ld_last),
    .ld_ready(ld_ready),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(wf_ready),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_clk_g0(scan_clk_g0),
    .scan_clk_g1(scan_clk_g1),
    .scan_clk_g2(scan_clk_g2),
    .scan_clk_g3(scan_clk_g3),
    .scan_clk_g4(scan_clk_g4),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wre_tb_load_driver u_load (
    .clk(clk),
    .ld_ready(ld_ready),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_last(ld_last)
  );

  wre_tb_wave_monitor u_wave (
    .clk(clk),
    .wf_valid(wf_valid),
    .wf_data(wf_data),
    .wf_last(wf_last),
    .wf_ready(wf_ready)
  );

  wre_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hmastlock(ahb_hmastlock),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // Bench state
  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 20000.0;
  wre_model model;
  wre_random rng;
  wre_program_gen gen;
  bit checks_on = 1'b0;
  bit feed_on = 1'b0;
  bit irq_may = 1'b0;
  bit idle_watch = 1'b0;
  longint cycle = 0;
  int last_eval_cycles = 0;
  int ready_delay = 0;

  // Core clock cycles since each reset fell (-1 while it is high) and since it rose (-1 while it is low)
  int core_low_cycles = -1;
  int ahb_low_cycles = -1;
  int core_high_cycles = 1000;
  int ahb_high_cycles = 1000;

  // Reset edges of rst_n that the checks assume
  // The metastability test widens them, because it must hold whatever the depth of the core's synchronizer.
  int entry_edges_core = RESET_EDGES_CORE;
  int leave_edges_core = RESET_EDGES_CORE;
  int ready_limit_core = RESET_EDGES_CORE + 8;

  // The engine's reset as the checks see it
  // It is set once either reset has had time to reach the core, and kept while hresetn is low or while rst_n has
  // been low since before the previous falling clk edge, because two overlapping resets act as one. A fall of rst_n
  // in the same half cycle as the rise of hresetn may resolve either way in the synchronizers, so it keeps nothing.
  bit engine_in_reset = 1'b0;

  // Clock generators, started once the period is known
  initial begin : core_clock
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period_ns = value;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = clocks_on ? !clk : 1'b0;
    end
  end

  initial begin : ahb_clock
    #(0.31);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = clocks_on ? !hclk : 1'b0;
    end
  end

  // Stream, reset and load checks on the core clock
  always @(negedge clk) begin
    cycle++;
    core_low_cycles = rst_n ? -1 : core_low_cycles + 1;
    ahb_low_cycles = hresetn ? -1 : ahb_low_cycles + 1;
    core_high_cycles = !rst_n ? -1 : core_high_cycles < 1000 ? core_high_cycles + 1 : 1000;
    ahb_high_cycles = !hresetn ? -1 : ahb_high_cycles < 1000 ? ahb_high_cycles + 1 : 1000;
    if (core_low_cycles >= entry_edges_core + 2 || ahb_low_cycles >= RESET_EDGES_AHB + 2) begin
      engine_in_reset = 1'b1;
    end else if (ahb_low_cycles < 0 && core_low_cycles < 1) begin
      engine_in_reset = 1'b0;
    end
    if (checks_on) begin
      if (engine_in_reset) begin
        if (ld_ready) fail($sformatf("ld_ready high while the core is in reset (rst_n low %0d cycles, hresetn %s)",
                                     core_low_cycles, hresetn ? "high" : "low"));
        if (wf_valid) fail("wf_valid high while the core is in reset");
      end
      if (ld_ready && core_high_cycles >= 0 && core_high_cycles < leave_edges_core - 1) begin
        fail($sformatf("ld_ready high %0d cycles after rst_n rose", core_high_cycles));
      end
      if (ld_ready && ahb_high_cycles >= 0 && ahb_high_cycles < RESET_EDGES_AHB - 1) begin
        fail($sformatf("ld_ready high %0d cycles after hresetn rose", ahb_high_cycles));
      end
      if (ld_ready && wf_valid) fail("ld_ready high while a job reads back");
      if (idle_watch) begin
        if (wf_valid) fail("idle: wf_valid high");
        if (ld_ready) fail("idle: ld_ready high, so the core clock runs");
      end
    end
    if (feed_on && ld_valid && ld_ready) begin
      model.load_beat(ld_data, ld_last);
    end
  end

  // Interrupt check on the AHB clock
  always @(negedge hclk) begin
    if (checks_on && hresetn && !irq_may && ahb_irq) begin
      fail("ahb_irq high with no event pending");
    end
  end

  // Watchdog
  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fatal($sformatf("watchdog: test %s still running", test_name));
  end

  // Reporting

  task automatic fatal(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic finish_bench();
    #(10.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // AHB access

  task automatic ahb_access(bit write, bit [11:0] addr, bit [2:0] size, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit resp, input bit aligned = 1'b0);
    if (!aligned) u_ahb.cycle();
    u_ahb.transfer(write, addr, size, wdata, rdata, resp);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0, bit aligned = 1'b0);
    bit [31:0] rdata;
    bit resp;
    ahb_access(1'b1, addr, 3'd2, data, rdata, resp, aligned);
    if (resp != expect_error) begin
      fail($sformatf("AHB write 0x%03h = %08h: response %s, expected %s", addr, data, resp ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data, input bit aligned = 1'b0);
    bit resp;
    ahb_access(1'b0, addr, 3'd2, 32'h0, data, resp, aligned);
    if (resp) fail($sformatf("AHB read 0x%03h: response ERROR, expected OKAY", addr));
  endtask

  task automatic ahb_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what,
                            bit aligned = 1'b0);
    bit [31:0] data;
    ahb_read(addr, data, aligned);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (0x%03h): expected %08h, seen %08h", what, addr, expected & mask, data & mask));
    end
  endtask

  // Read until the field matches; status copies lag the core by a few cycles
  task automatic ahb_poll(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, int tries, string what);
    bit [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ahb_read(addr, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s (0x%03h): expected %08h, seen %08h after %0d reads", what, addr, expected & mask,
                   data & mask, tries));
  endtask

  function automatic bit [31:0] expected_status();
    bit [31:0] value;
    value = '0;
    if (model.err_conflict) value |= STATUS_ERR_CONFLICT;
    if (model.err_levels) value |= STATUS_ERR_LEVELS;
    if (model.err_program) value |= STATUS_ERR_PROGRAM;
    if (model.load_error) value |= STATUS_LOAD_ERROR;
    if (model.bist_fail != 0) value |= STATUS_BIST_FAIL;
    return value;
  endfunction

  task automatic wait_irq(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (!ahb_irq) begin
      @(negedge hclk);
      if ($realtime - start > timeout_ns) begin
        fatal($sformatf("%s: no interrupt within %0.0f ns", what, timeout_ns));
      end
    end
  endtask

  task automatic clear_irq(bit [31:0] bits);
    ahb_write(REG_IRQ_STATUS, bits);
    repeat (3) u_ahb.cycle();
    if (ahb_irq) fail("ahb_irq still high after IRQ_STATUS was cleared");
    irq_may = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after clearing");
  endtask

  // Load stream

  task automatic send_program(int tile, int start, bit [255:0] words[$]);
    u_load.send(load_header(KIND_PROGRAM, tile, start, words.size()), 1'b0);
    for (int i = 0; i < words.size(); i++) begin
      u_load.send(words[i], i == words.size() - 1);
    end
  endtask

  task automatic send_programs();
    for (int t = 0; t < TILES; t++) begin
      send_program(t, 0, gen.words[t]);
    end
  endtask

  task automatic send_vectors(int tile, int start, int count);
    u_load.send(load_header(KIND_VECTORS, tile, start, count), 1'b0);
    for (int i = 0; i < count; i++) begin
      u_load.send(rng.bits256(), i == count - 1);
    end
  endtask

  task automatic send_null();
    u_load.send(load_header(KIND_NULL, 0, 0, 0), 1'b1);
  endtask

  // Let the stream drain and LOAD_COUNT catch up
  task automatic load_settle();
    u_load.wait_idle();
    repeat (6) @(posedge clk);
    ahb_poll(REG_LOAD_COUNT, model.load_count, 32'hFFFF, 20, "LOAD_COUNT");
  endtask

  // Jobs

  task automatic start_job(bit eval_enable, int rb_count, descriptor_t [DESCRIPTORS-1:0] desc,
                           output wre_job_result r);
    bit [31:0] config_value;
    u_load.wait_idle();
    repeat (4) @(posedge clk);
    r = model.run_job(eval_enable, rb_count, desc);
    for (int i = 0; i < r.violations.size() && i < 5; i++) begin
      fail($sformatf("program rule: %s", r.violations[i]));
    end
    foreach (r.beats[i]) begin
      u_wave.expected.push_back(r.beats[i]);
    end
    u_wave.packet_clear();
    config_value = rb_count;
    if (eval_enable) config_value |= JOB_CONFIG_EVAL_ENABLE;
    ahb_write(REG_JOB_CONFIG, config_value, 1'b0, 1'b1);
    for (int i = 0; i < DESCRIPTORS; i++) begin
      ahb_write(REG_RB_DESC0 + 4 * i, descriptor_register(desc[i]));
    end
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_START);
    if (eval_enable || r.beats.size() >= 16) begin
      ahb_expect(REG_STATUS, STATUS_JOB_BUSY, STATUS_JOB_BUSY, "JOB_BUSY after START");
    end
  endtask

  task automatic finish_job(wre_job_result r, int exact_cycles, real timeout_ns, string what,
                            bit loads_idle = 1'b1);
    bit [31:0] value;
    longint span;
    string summary;
    wait_irq(timeout_ns, what);
    ahb_expect(REG_IRQ_STATUS, IRQ_JOB_DONE, IRQ_MASK, {what, ": IRQ_STATUS"});
    ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, {what, ": STATUS"});
    if (r.evaluated) begin
      ahb_read(REG_EVAL_CYCLES, value);
      last_eval_cycles = value[15:0];
      if (exact_cycles >= 0 && last_eval_cycles != exact_cycles) begin
        fail($sformatf("%s: EVAL_CYCLES %0d, expected %0d", what, last_eval_cycles, exact_cycles));
      end
      if (exact_cycles < 0 && (last_eval_cycles < r.eval_cycles_min || last_eval_cycles > r.eval_cycles_max)) begin
        fail($sformatf("%s: EVAL_CYCLES %0d outside %0d to %0d", what, last_eval_cycles, r.eval_cycles_min,
                       r.eval_cycles_max));
      end
    end
    ahb_expect(REG_JOB_COUNT, model.job_count, 32'hFFFF, {what, ": JOB_COUNT"});
    if (loads_idle) ahb_expect(REG_LOAD_COUNT, model.load_count, 32'hFFFF, {what, ": LOAD_COUNT"});
    if (u_wave.expected.size() != 0) begin
      fail($sformatf("%s: %0d beats never sent", what, u_wave.expected.size()));
      u_wave.expected.delete();
    end
    span = u_wave.packet_last_cycle - u_wave.packet_first_cycle + 1;
    if (u_wave.ready_percent >= 100 && u_wave.ready_wait <= 0 && u_wave.packet_beats > 0 &&
        span != u_wave.packet_beats) begin
      fail($sformatf("%s: %0d beats took %0d cycles with wf_ready high", what, u_wave.packet_beats, span));
    end
    summary = $sformatf("%s: done, %0d beats in %0d cycles", what, u_wave.packet_beats,
                        u_wave.packet_beats > 0 ? span : 0);
    if (r.evaluated) begin
      summary = {summary, $sformatf(", EVAL_CYCLES %0d (model %0d to %0d), %0d levels", last_eval_cycles,
                                    r.eval_cycles_min, r.eval_cycles_max, r.levels)};
      if (r.err_conflict) summary = {summary, ", ERR_CONFLICT"};
      if (r.err_levels) summary = {summary, ", ERR_LEVELS"};
      if (r.err_program) summary = {summary, ", ERR_PROGRAM"};
    end
    note(summary);
    clear_irq(IRQ_JOB_DONE);
  endtask

  task automatic run_job(bit eval_enable, int rb_count, descriptor_t [DESCRIPTORS-1:0] desc, int exact_cycles,
                         string what);
    wre_job_result r;
    start_job(eval_enable, rb_count, desc, r);
    finish_job(r, exact_cycles, 60000.0, what);
  endtask

  // Read back all 128 words of every tile in two jobs
  task automatic read_all(string what);
    descriptor_t [DESCRIPTORS-1:0] desc;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < DESCRIPTORS; i++) begin
        desc[i] = descriptor(4 * half + i, rng.below(BANK_WORDS), BANK_WORDS);
      end
      run_job(1'b0, DESCRIPTORS, desc, -1, $sformatf("%s, readback of tiles %0d to %0d", what, 4 * half,
                                                        4 * half + 3));
    end
  endtask

  // Resets

  task automatic wait_ld_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!ld_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ld_ready still low %0d cycles after the reset", what, limit));
        return;
      end
    end
    ready_delay = waited;
  endtask

  task automatic wait_ld_low(int limit, string what);
    int waited;
    waited = 0;
    while (ld_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ld_ready still high %0d cycles into the reset", what, limit));
        return;
      end
    end
  endtask

  // Edge at which a reset enters the core, with hresetn or rst_n alone
  function automatic int entry_edge(bit ahb);
    return ahb ? RESET_EDGES_AHB : RESET_EDGES_CORE;
  endfunction

  // Limit for ld_ready to rise after a reset, with rst_n or hresetn alone
  function automatic int ready_limit(bit core);
    return core ? ready_limit_core : RESET_EDGES_AHB + 8;
  endfunction

  // Pulse either or both resets; the NULL packet waits on the stream through the reset
  task automatic reset_pulse(bit core, bit ahb, real length_ns, bit cut_job, bit abandon_load, bit check_ahb,
                             string what);
    real start;
    real length;
    int entry;
    start = $realtime;
    entry = entry_edge(ahb);
    u_wave.cut_allowed = 1'b1;
    if (core) rst_n = 1'b0;
    if (ahb) hresetn = 1'b0;
    if (ahb) irq_may = 1'b0;
    fork
      begin
        if (abandon_load) u_load.flush();
        // A closed core clock gate holds ld_ready low already, so wait for the reset to reach the core as well
        repeat (entry + 2) @(negedge clk);
        wait_ld_low(2, what);
        send_null();
      end
      begin
        if (check_ahb && !ahb) begin
          #(8.0);
          ahb_write(REG_JOB_CONFIG, 32'h0000_0103, 1'b1);

          // Read CORE_RESET once the core's reset can have passed its three stages into hclk
          while ($realtime - u_ahb.drive_ns + hclk_period_ns <
                 start + (RESET_EDGES_CORE + 1) * clk_period_ns + 3.0 * hclk_period_ns) begin
            u_ahb.cycle();
          end
          ahb_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, {what, ": CORE_RESET during the reset"}, 1'b1);
        end
      end
    join
    if (start + length_ns > $realtime) #(start + length_ns - $realtime);
    length = $realtime - start;
    if (core) rst_n = 1'b1;
    if (ahb) hresetn = 1'b1;
    model.core_reset();
    if (cut_job) model.job_cut();
    u_wave.expected.delete();
    wait_ld_ready(ready_limit(core), what);
    u_wave.cut_allowed = 1'b0;
    if (!ahb) irq_may = 1'b0;
    note($sformatf("%s: %0.1f ns reset, ld_ready %0d cycles after release", what, length, ready_delay + 1));
  endtask

  // Reset both domains and set the engine up
  task automatic bring_up(real length_ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #(10.0);
        checks_on = 1'b1;
        u_ahb.checking = 1'b1;
        u_wave.checking = 1'b1;
      end
    join_none
    #(length_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    model.core_reset();
    feed_on = 1'b1;
    wait_ld_ready(ready_limit(1'b1), "bring-up");
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    send_null();
    u_load.wait_idle();
    note($sformatf("bring-up: reset %0.1f ns, ld_ready %0d cycles after release", length_ns, ready_delay + 1));
  endtask

  // Plain one-level programs for the tiles that a case leaves idle
  function automatic void idle_programs();
    for (int t = 0; t < TILES; t++) begin
      slot_t s0;
      s0 = nop_slot();
      s0.level_start = 1'b1;
      gen.words[t].delete();
      gen.words[t].push_back(pack_word(s0, nop_slot(), nop_slot(), nop_slot(), no_fetch()));
      gen.words[t].push_back(end_word());
    end
  endfunction

  function automatic bit [255:0] word_of(slot_t s0, slot_t s1, slot_t s2, slot_t s3, fetch_t f);
    return pack_word(s0, s1, s2, s3, f);
  endfunction

  function automatic bit [255:0] nop_word();
    return pack_word(nop_slot(), nop_slot(), nop_slot(), nop_slot(), no_fetch());
  endfunction

  // Random program of the given levels over the vectors that the model knows
  task automatic random_programs(int levels, int max_words, int empty_percent);
    gen.take_known(model);
    gen.random_program(levels, max_words, empty_percent);
    send_programs();
  endtask

  // Run 1: sustained workload

  // Queue one batch of input vectors, the words that the level set fetches
  task automatic workload_vectors();
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, WORKLOAD_INPUT_WORDS);
    end
  endtask

  // Write a workload job's registers; the load stream may still be busy
  task automatic workload_setup(bit eval_enable, int first_tile, output descriptor_t [DESCRIPTORS-1:0] desc);
    bit [31:0] config_value;
    config_value = DESCRIPTORS;
    if (eval_enable) config_value |= JOB_CONFIG_EVAL_ENABLE;
    ahb_write(REG_JOB_CONFIG, config_value, 1'b0, 1'b1);
    for (int i = 0; i < DESCRIPTORS; i++) begin
      desc[i] = descriptor(first_tile + i, 64, 64);
      ahb_write(REG_RB_DESC0 + 4 * i, descriptor_register(desc[i]), 1'b0, 1'b1);
    end
  endtask

  // Start a workload job as soon as the loads have landed
  task automatic workload_start(bit eval_enable, descriptor_t [DESCRIPTORS-1:0] desc, output wre_job_result r,
                                input bit window_start = 1'b0);
    u_load.wait_idle();
    repeat (4) @(posedge clk);
    if (window_start) figure("steady_start_ns", longint'($realtime));
    if (ahb_irq) fail("ahb_irq still high after IRQ_STATUS was cleared");
    r = model.run_job(eval_enable, DESCRIPTORS, desc);
    for (int i = 0; i < r.violations.size() && i < 5; i++) begin
      fail($sformatf("program rule: %s", r.violations[i]));
    end
    foreach (r.beats[i]) begin
      u_wave.expected.push_back(r.beats[i]);
    end
    u_wave.packet_clear();
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_START);
  endtask

  // Take a workload job's end as the host does at full rate: status, evaluation span, clear
  task automatic workload_finish(wre_job_result r, string what);
    longint span;
    wait_irq(2000.0, what);
    ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, {what, ": STATUS"});
    if (r.evaluated) begin
      bit [31:0] value;
      ahb_read(REG_EVAL_CYCLES, value, 1'b1);
      last_eval_cycles = value[15:0];
      if (last_eval_cycles != 4096 / (8 * LANES)) begin
        fail($sformatf("%s: EVAL_CYCLES %0d, expected %0d", what, last_eval_cycles, 4096 / (8 * LANES)));
      end
    end
    ahb_write(REG_IRQ_STATUS, IRQ_JOB_DONE, 1'b0, 1'b1);
    if (u_wave.expected.size() != 0) begin
      fail($sformatf("%s: %0d beats never sent", what, u_wave.expected.size()));
      u_wave.expected.delete();
    end
    span = u_wave.packet_last_cycle - u_wave.packet_first_cycle + 1;
    if (u_wave.packet_beats != 256 || span != u_wave.packet_beats) begin
      fail($sformatf("%s: %0d beats took %0d cycles with wf_ready high", what, u_wave.packet_beats, span));
    end
    note($sformatf("%s: done, %0d beats in %0d cycles%s", what, u_wave.packet_beats, span,
                   r.evaluated ? $sformatf(", EVAL_CYCLES %0d", last_eval_cycles) : ""));
  endtask

  task automatic test_workload();
    descriptor_t [DESCRIPTORS-1:0] desc;
    wre_job_result r;
    int batches;
    batches = 3;
    watchdog_ns = 15000.0;
    bring_up(30.0);

    // Programs and the first batch before the window
    note("workload: loading 8 programs of 129 words, then batches of 31 input words a tile");
    gen.workload();
    send_programs();
    workload_vectors();
    load_settle();
    workload_setup(1'b1, 0, desc);

    // Back-to-back jobs: evaluate and read back tiles 0 to 3, read back tiles 4 to 7 while the next batch waits
    for (int batch = 0; batch < batches; batch++) begin
      workload_start(1'b1, desc, r, batch == 0);
      workload_finish(r, $sformatf("workload batch %0d, 4,096-gate level set and readback of tiles 0 to 3", batch));
      if (batch == 0) figure("level_set_cycles", last_eval_cycles);
      workload_setup(1'b0, 4, desc);
      workload_start(1'b0, desc, r);
      wait_ld_low(40, "workload readback job");
      workload_vectors();
      workload_finish(r, $sformatf("workload batch %0d, readback of tiles 4 to 7", batch));
      workload_setup(1'b1, 0, desc);
    end

    // End the window where the next batch would start
    u_load.wait_idle();
    repeat (4) @(posedge clk);
    figure("steady_end_ns", longint'($realtime));
    irq_may = 1'b0;
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after the workload");
    ahb_expect(REG_JOB_COUNT, model.job_count, 32'hFFFF, "JOB_COUNT after the workload");
    ahb_poll(REG_LOAD_COUNT, model.load_count, 32'hFFFF, 20, "LOAD_COUNT after the workload");
  endtask

  // Run 2: idle engine with the clock running
  task automatic test_idle();
    descriptor_t [DESCRIPTORS-1:0] desc;
    watchdog_ns = 10000.0;
    bring_up(30.0);
    gen.workload();
    send_programs();
    send_vectors(0, 0, 64);
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) begin
      desc[i] = descriptor(i, 64, 64);
      ahb_write(REG_RB_DESC0 + 4 * i, descriptor_register(desc[i]));
    end
    ahb_write(REG_JOB_CONFIG, JOB_CONFIG_EVAL_ENABLE | 4);
    repeat (20) @(posedge clk);
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS before the idle window");
    note("idle: window of 2,000 ns with no job");
    figure("idle_start_ns", longint'($realtime));
    idle_watch = 1'b1;
    #(2000.0);
    idle_watch = 1'b0;
    figure("idle_end_ns", longint'($realtime));
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS after the idle window");
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after the idle window");
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, "JOB_COUNT after the idle window");
    ahb_expect(REG_JOB_CONFIG, JOB_CONFIG_EVAL_ENABLE | 4, JOB_CONFIG_MASK, "JOB_CONFIG after the idle window");
    if (u_wave.beats_taken != 0) fail("idle: beats left on the waveform stream");
  endtask

  // Run 3: scan shift with random data
  task automatic scan_group(int group, int periods);
    #(2.0 * group);
    repeat (periods) begin
      set_scan_clock(group, 1'b1);
      #(scan_period_ns / 2.0);
      set_scan_clock(group, 1'b0);
      for (int chain = 0; chain < 36; chain++) begin
        if ((chain < 32 ? chain / 8 : 4) == group) scan_in[chain] = rng.chance(50);
      end
      #(scan_period_ns / 2.0);
    end
  endtask

  function automatic void set_scan_clock(int group, logic value);
    case (group)
      0: scan_clk_g0 = value;
      1: scan_clk_g1 = value;
      2: scan_clk_g2 = value;
      3: scan_clk_g3 = value;
      default: scan_clk_g4 = value;
    endcase
  endfunction

  task automatic test_shift();
    int periods;
    periods = 200;
    watchdog_ns = 10000.0;
    bring_up(30.0);
    checks_on = 1'b0;
    u_ahb.checking = 1'b0;
    u_wave.checking = 1'b0;
    repeat (4) @(posedge hclk);
    clocks_on = 1'b0;
    #(5.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(5.0);
    note($sformatf("shift: %0d periods of the five scan clocks at %0.1f ns", periods, scan_period_ns));
    figure("shift_start_ns", longint'($realtime));
    fork
      scan_group(0, periods);
      scan_group(1, periods);
      scan_group(2, periods);
      scan_group(3, periods);
      scan_group(4, periods);
    join
    figure("shift_end_ns", longint'($realtime));
  endtask

  // Runs 4 and 5: random multi-level programs
  task automatic test_random();
    descriptor_t [DESCRIPTORS-1:0] desc;
    watchdog_ns = 20000.0;
    bring_up(30.0);
    u_load.gap_percent = 15;
    for (int round = 0; round < 2; round++) begin
      int levels;
      levels = rng.range(3, 6);
      note($sformatf("random round %0d: vectors, then %0d levels with empty levels and forced bank conflicts", round,
                     levels));
      for (int t = 0; t < TILES; t++) begin
        send_vectors(t, 0, 96);
      end
      load_settle();
      random_programs(levels, 24, 25);
      load_settle();
      u_wave.ready_percent = 70;
      for (int i = 0; i < DESCRIPTORS; i++) begin
        desc[i] = descriptor(i, rng.below(BANK_WORDS), BANK_WORDS);
      end
      run_job(1'b1, DESCRIPTORS, desc, -1, $sformatf("random round %0d, evaluation and readback of tiles 0 to 3",
                                                     round));
      for (int i = 0; i < DESCRIPTORS; i++) begin
        desc[i] = descriptor(4 + i, rng.below(BANK_WORDS), BANK_WORDS);
      end
      run_job(1'b0, DESCRIPTORS, desc, -1, $sformatf("random round %0d, readback of tiles 4 to 7", round));
      for (int i = 0; i < DESCRIPTORS; i++) begin
        desc[i] = descriptor(rng.below(TILES), rng.below(BANK_WORDS), rng.chance(25) ? 0 : rng.range(1, 40));
      end
      u_wave.ready_percent = 100;
      run_job(1'b0, rng.below(DESCRIPTORS + 1), desc, -1, $sformatf("random round %0d, random descriptors",
                                                                     round));
    end
    desc = '0;
    run_job(1'b0, 2, desc, -1, "job with no beat to send");
  endtask

  // Requests that meet on a home bank, part of run 6
  localparam int PAIR_LANES[6][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}};
  localparam int PAIRINGS[3][4] = '{'{0, 1, 2, 3}, '{0, 2, 1, 3}, '{0, 3, 1, 2}};

  // Put two lanes on one home bank, the lower writing ones to the word and the higher zeros to the next word
  function automatic void pair_slots(ref slot_t s[4], input int low, input int high, input int bank, input int word);
    s[low] = eval_slot(low, 0, 0, 0, 0, 16'hFFFF, 1'b1, bank, word, rng.below(2));
    s[high] = eval_slot(high, 0, 0, 0, 0, 16'h0000, 1'b1, bank, word + 1, rng.below(2));
  endfunction

  task automatic check_conflict(string what);
    if (LANES == 4 && !model.err_conflict) fail({what, ": the model sets no ERR_CONFLICT"});
  endtask

  task automatic bank_meetings();
    descriptor_t [DESCRIPTORS-1:0] desc;
    bit [255:0] idle_words[$];
    bit [255:0] words[$];
    slot_t s[4];
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, BANK_WORDS);
    end
    load_settle();

    // Every lane pair on every home bank of every tile, two pairs a word
    note("conflicts: every lane pair on every home bank of every tile in one job");
    for (int t = 0; t < TILES; t++) begin
      gen.words[t].delete();
      for (int j = 0; j < 12; j++) begin
        int pairing;
        int bank;
        pairing = j / 4;
        bank = j % 4;
        for (int i = 0; i < 4; i++) s[i] = nop_slot();
        pair_slots(s, PAIRINGS[pairing][0], PAIRINGS[pairing][1], bank, 16 + 4 * j);
        pair_slots(s, PAIRINGS[pairing][2], PAIRINGS[pairing][3], bank ^ 1, 18 + 4 * j);
        s[0].level_start = (j == 0);
        gen.words[t].push_back(word_of(s[0], s[1], s[2], s[3], no_fetch()));
      end
      gen.words[t].push_back(end_word());
    end
    send_programs();
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 16, 48);
    run_job(1'b1, DESCRIPTORS, desc, -1, "every lane pair on every home bank");
    check_conflict("every lane pair on every home bank");
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 16, 48);
    run_job(1'b0, DESCRIPTORS, desc, -1, "every lane pair on every home bank, tiles 4 to 7");

    // One conflict a job, on each home bank of each tile in turn
    note("conflicts: one lane pair on one home bank a job, 32 jobs");
    idle_programs();
    send_programs();
    idle_words = gen.words[0];
    for (int t = 0; t < TILES; t++) begin
      for (int bank = 0; bank < HOME_BANKS; bank++) begin
        int pair;
        pair = (4 * t + bank) % 6;
        for (int i = 0; i < 4; i++) s[i] = nop_slot();
        pair_slots(s, PAIR_LANES[pair][0], PAIR_LANES[pair][1], bank, 64 + 2 * bank);
        s[0].level_start = 1'b1;
        words.delete();
        words.push_back(word_of(s[0], s[1], s[2], s[3], no_fetch()));
        words.push_back(end_word());
        send_program(t, 0, words);
        load_settle();
        desc = '0;
        desc[0] = descriptor(t, 64 + 2 * bank, 2);
        run_job(1'b1, 1, desc, -1, $sformatf("lanes %0d and %0d on home bank %0d of tile %0d", PAIR_LANES[pair][0],
                                              PAIR_LANES[pair][1], bank, t));
        check_conflict("single bank conflict");
      end
      send_program(t, 0, idle_words);
    end
    load_settle();

    // A fetch before, in and after the cycle in which a lane's write reaches its bank
    note("conflicts: fetches 2, 3 and 4 cycles after a lane writes the fetched word, on every tile");
    for (int t = 0; t < TILES; t++) begin
      gen.words[t].delete();
      for (int i = 0; i < 4; i++) s[i] = nop_slot();
      for (int lane = 0; lane < 3; lane++) begin
        s[lane] = eval_slot(lane, 0, 0, 0, 0, 16'hFFFF, 1'b1, (t + lane) % 4, 100 + lane, 1'b0);
      end
      s[0].level_start = 1'b1;
      gen.words[t].push_back(word_of(s[0], s[1], s[2], s[3], no_fetch()));
      gen.words[t].push_back(nop_word());
      for (int distance = 2; distance <= 4; distance++) begin
        int lane;
        lane = 4 - distance;
        gen.words[t].push_back(word_of(nop_slot(), nop_slot(), nop_slot(), nop_slot(),
                                       fetch_field(t, 100 + lane, (t + lane) % 4, 20 + lane, 24 + lane, 1'b1, 1'b1)));
      end
      repeat (3) gen.words[t].push_back(nop_word());
      for (int i = 0; i < 4; i++) s[i] = nop_slot();
      for (int lane = 0; lane < 3; lane++) begin
        s[lane] = eval_slot(8 + lane, 20 + lane, 20 + lane, 20 + lane, 20 + lane, 16'hAAAA, 1'b1, (t + lane) % 4,
                            110 + lane, 1'b0);
      end
      s[3] = eval_slot(11, 24, 24, 24, 24, 16'hAAAA, 1'b1, (t + 3) % 4, 113, 1'b1);
      gen.words[t].push_back(word_of(s[0], s[1], s[2], s[3], no_fetch()));
      gen.words[t].push_back(end_word());
    end
    send_programs();
    load_settle();
    model.timed_fetches = 1'b1;
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 100, 14);
    run_job(1'b1, DESCRIPTORS, desc, -1, "fetches that meet a lane write");
    model.timed_fetches = 1'b0;
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 100, 14);
    run_job(1'b0, DESCRIPTORS, desc, -1, "fetches that meet a lane write, tiles 4 to 7");

    // Short packets with wf_ready held low for a few cycles at every beat
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      u_wave.ready_wait = wait_cycles;
      desc = '0;
      desc[0] = descriptor(wait_cycles, 127, 1);
      run_job(1'b0, 1, desc, -1, $sformatf("one beat, wf_ready after %0d cycles", wait_cycles));
      for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(rng.below(TILES), rng.below(BANK_WORDS), 1);
      run_job(1'b0, DESCRIPTORS, desc, -1, $sformatf("four one-beat descriptors, wf_ready after %0d cycles",
                                                      wait_cycles));
      desc[1] = descriptor(rng.below(TILES), rng.below(BANK_WORDS), 0);
      desc[2] = descriptor(rng.below(TILES), rng.below(BANK_WORDS), 6);
      run_job(1'b0, 3, desc, -1, $sformatf("descriptors of 1, 0 and 6 beats, wf_ready after %0d cycles",
                                            wait_cycles));
    end
    u_wave.ready_wait = -1;
  endtask

  // Run 6: errors
  task automatic framing_case(string what);
    int count_before;
    count_before = model.load_count;
    u_load.wait_idle();
    repeat (8) @(posedge clk);
    if (!model.load_error) fail($sformatf("%s: the model sets no LOAD_ERROR", what));
    ahb_poll(REG_STATUS, STATUS_LOAD_ERROR, STATUS_LOAD_ERROR, 10, {what, ": LOAD_ERROR"});
    ahb_expect(REG_LOAD_COUNT, count_before, 32'hFFFF, {what, ": LOAD_COUNT"});
    note($sformatf("%s: LOAD_ERROR set, LOAD_COUNT stays %0d", what, count_before));
    reset_pulse(1'b1, 1'b0, 24.0, 1'b0, 1'b0, 1'b0, {what, ", clearing reset"});
    u_load.wait_idle();

    // Core writes are refused until the AHB side sees the core out of reset
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, {what, ": CORE_RESET after the clearing reset"});
  endtask

  task automatic test_errors();
    descriptor_t [DESCRIPTORS-1:0] desc;
    wre_job_result r;
    int sizes[TILES][$];
    bit [31:0] value;
    slot_t s0;
    slot_t s1;
    watchdog_ns = 40000.0;
    bring_up(30.0);
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 128);
    end
    load_settle();

    // Level counts that differ by one
    for (int t = 0; t < TILES; t++) begin
      sizes[t].delete();
      repeat (t == 3 ? 2 : 3) sizes[t].push_back(rng.range(1, 10));
    end
    gen.take_known(model);
    gen.build(sizes);
    send_programs();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 2, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "tile 3 ends one level early");
    if (!model.err_levels) fail("level mismatch of one: the model sets no ERR_LEVELS");

    // Level counts that differ by three
    for (int t = 0; t < TILES; t++) begin
      sizes[t].delete();
      repeat (t == 6 ? 1 : 4) sizes[t].push_back(rng.range(0, 8));
    end
    gen.take_known(model);
    gen.build(sizes);
    send_programs();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "tile 6 ends three levels early");

    // Two lanes write one window slot: lane 1 (constant 0) must win over lane 0 (constant 1)
    idle_programs();
    s0 = eval_slot(5, 0, 0, 0, 0, 16'hFFFF, 1'b0, 0, 0, 0);
    s0.level_start = 1'b1;
    s1 = eval_slot(5, 0, 0, 0, 0, 16'h0000, 1'b0, 0, 0, 0);
    gen.words[1].delete();
    gen.words[1].push_back(word_of(s0, s1, nop_slot(), nop_slot(), no_fetch()));
    gen.words[1].push_back(nop_word());
    gen.words[1].push_back(nop_word());
    gen.words[1].push_back(word_of(eval_slot(6, 5, 5, 5, 5, 16'hAAAA, 1'b1, 0, 100, 0), nop_slot(), nop_slot(),
                                   nop_slot(), no_fetch()));
    gen.words[1].push_back(end_word());
    send_programs();
    desc = '0;
    desc[0] = descriptor(1, 100, 1);
    run_job(1'b1, 1, desc, -1, "two lanes write one window slot");
    if (!model.err_conflict) fail("slot conflict: the model sets no ERR_CONFLICT");

    // Two lanes write one home bank: lane 1 must win, lane 0's word must keep its value
    idle_programs();
    s0 = eval_slot(1, 0, 0, 0, 0, 16'hFFFF, 1'b1, 1, 101, 0);
    s0.level_start = 1'b1;
    s1 = eval_slot(2, 0, 0, 0, 0, 16'h0000, 1'b1, 1, 102, 1);
    gen.words[2].delete();
    gen.words[2].push_back(word_of(s0, s1, nop_slot(), nop_slot(), no_fetch()));
    gen.words[2].push_back(end_word());
    send_programs();
    desc = '0;
    desc[0] = descriptor(2, 101, 2);
    run_job(1'b1, 1, desc, -1, "two lanes write one home bank");
    if (!model.err_conflict) fail("bank conflict: the model sets no ERR_CONFLICT");

    // A fetched half and the next word's lane write one slot in one cycle: the fetch must win
    if (LANES == 4) begin
      idle_programs();
      s0 = nop_slot();
      s0.level_start = 1'b1;
      gen.words[4].delete();
      gen.words[4].push_back(word_of(s0, nop_slot(), nop_slot(), nop_slot(), fetch_field(0, 3, 0, 7, 0, 1'b1, 1'b0)));
      gen.words[4].push_back(word_of(eval_slot(7, 0, 0, 0, 0, 16'hFFFF, 1'b0, 0, 0, 0), nop_slot(), nop_slot(),
                                     nop_slot(), no_fetch()));
      repeat (3) gen.words[4].push_back(nop_word());
      gen.words[4].push_back(word_of(eval_slot(8, 7, 7, 7, 7, 16'hAAAA, 1'b1, 0, 110, 0), nop_slot(), nop_slot(),
                                     nop_slot(), no_fetch()));
      gen.words[4].push_back(end_word());
      send_programs();
      desc = '0;
      desc[0] = descriptor(4, 110, 1);
      run_job(1'b1, 1, desc, -1, "fetched half and lane write one slot");
      if (!model.err_conflict) fail("fetch conflict: the model sets no ERR_CONFLICT");
    end

    // Program counter past word 255
    for (int t = 0; t < TILES; t++) begin
      sizes[t].delete();
      sizes[t].push_back(t == 5 ? 256 : rng.range(1, 12));
    end
    gen.take_known(model);
    gen.build(sizes);
    void'(gen.words[5].pop_back());
    send_programs();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "tile 5 runs past word 255");
    if (!model.err_program) fail("program overrun: the model sets no ERR_PROGRAM");

    // Load framing: ld_last before beat count
    u_load.send(load_header(KIND_VECTORS, 0, 40, 4), 1'b0);
    u_load.send(rng.bits256(), 1'b0);
    u_load.send(rng.bits256(), 1'b1);
    framing_case("early ld_last");

    // Load framing: no ld_last on beat count; the next beats look like a packet and must be dropped
    u_load.send(load_header(KIND_VECTORS, 0, 50, 2), 1'b0);
    u_load.send(rng.bits256(), 1'b0);
    u_load.send(rng.bits256(), 1'b0);
    u_load.send(load_header(KIND_VECTORS, 0, 60, 1), 1'b0);
    u_load.send(rng.bits256(), 1'b1);
    framing_case("missing ld_last");

    // Load framing: reserved kind, count 0, ranges past the end
    u_load.send(load_header(KIND_RESERVED, 0, 70, 2), 1'b0);
    u_load.send(rng.bits256(), 1'b0);
    u_load.send(rng.bits256(), 1'b1);
    framing_case("kind 3");
    u_load.send(load_header(KIND_VECTORS, 0, 80, 0), 1'b0);
    u_load.send(rng.bits256(), 1'b1);
    framing_case("count 0");
    u_load.send(load_header(KIND_VECTORS, 0, 100, 29), 1'b0);
    for (int i = 0; i < 29; i++) u_load.send(rng.bits256(), i == 28);
    framing_case("vectors past word 127");
    u_load.send(load_header(KIND_PROGRAM, 1, 200, 57), 1'b0);
    for (int i = 0; i < 57; i++) u_load.send(rng.bits256(), i == 56);
    framing_case("program past word 255");
    u_load.send(load_header(KIND_VECTORS, 0, 120, 1), 1'b1);
    framing_case("ld_last on the header");

    // Contents after the framing errors
    desc = '0;
    desc[0] = descriptor(0, 0, BANK_WORDS);
    run_job(1'b0, 1, desc, -1, "tile 0 after the framing errors");

    // AHB transfers other than 32 bits
    for (int size = 0; size < 4; size++) begin
      bit [31:0] rdata;
      bit resp;
      if (size == 2) continue;
      ahb_access(1'b1, REG_IRQ_ENABLE, size, 32'h0, rdata, resp);
      if (!resp) fail($sformatf("AHB write with hsize %0d: OKAY, expected ERROR", size));
      ahb_access(1'b0, REG_ID, size, 32'h0, rdata, resp);
      if (!resp) fail($sformatf("AHB read with hsize %0d: OKAY, expected ERROR", size));
      ahb_access(1'b1, REG_CTRL, size, CTRL_START, rdata, resp);
      if (!resp) fail($sformatf("AHB START with hsize %0d: OKAY, expected ERROR", size));
    end
    ahb_expect(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE, IRQ_MASK, "IRQ_ENABLE after narrow writes");
    repeat (20) @(posedge clk);
    ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, "STATUS after a narrow START");

    // Unlisted addresses and write-only CTRL
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_expect(12'h018, 32'h0, 32'hFFFF_FFFF, "unlisted 0x018");
    ahb_write(12'h03C, 32'hFFFF_FFFF);
    ahb_expect(12'h03C, 32'h0, 32'hFFFF_FFFF, "unlisted 0x03C");
    ahb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unlisted 0xFFC");
    ahb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reads 0");
    ahb_write(REG_CTRL, 32'h0);
    repeat (20) @(posedge clk);
    ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, "STATUS after writing 0 to CTRL");
    ahb_expect(REG_JOB_COUNT, model.job_count, 32'hFFFF, "JOB_COUNT after writing 0 to CTRL");

    // Core writes while a job runs; the job is held in readback by wf_ready
    u_wave.ready_percent = 0;
    desc[0] = descriptor(3, 0, BANK_WORDS);
    for (int i = 1; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 5, 3);
    start_job(1'b0, 2, desc, r);
    wait (wf_valid);
    ahb_write(REG_JOB_CONFIG, 32'h0000_0101, 1'b1);
    ahb_write(REG_RB_DESC0 + 4, 32'h0000_0000, 1'b1);
    ahb_write(REG_CTRL, CTRL_START, 1'b1);
    ahb_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    ahb_write(REG_IRQ_ENABLE, IRQ_BIST_DONE);
    ahb_expect(REG_IRQ_ENABLE, IRQ_BIST_DONE, IRQ_MASK, "IRQ_ENABLE written during a job");
    ahb_expect(REG_STATUS, STATUS_JOB_BUSY, STATUS_JOB_BUSY | STATUS_BIST_BUSY, "STATUS during a held job");
    u_wave.ready_percent = 100;
    repeat (2) u_ahb.cycle();
    while (u_wave.expected.size() > 0) @(posedge clk);
    repeat (40) u_ahb.cycle();
    if (ahb_irq) fail("ahb_irq high with JOB_DONE masked");
    ahb_expect(REG_IRQ_STATUS, IRQ_JOB_DONE, IRQ_MASK, "JOB_DONE with its interrupt masked");
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    finish_job(r, -1, 1000.0, "job held by wf_ready");
    ahb_expect(REG_JOB_CONFIG, 32'h0000_0002, JOB_CONFIG_MASK, "JOB_CONFIG after refused writes");
    ahb_expect(REG_RB_DESC0 + 4, descriptor_register(desc[1]), RB_DESC_MASK, "RB_DESC1 after refused writes");

    // START while the previous START is still pending
    desc = '0;
    desc[0] = descriptor(6, 0, 64);
    r = model.run_job(1'b0, 1, desc);
    foreach (r.beats[i]) u_wave.expected.push_back(r.beats[i]);
    u_wave.packet_clear();
    ahb_write(REG_JOB_CONFIG, 32'h1);
    ahb_write(REG_RB_DESC0, descriptor_register(desc[0]));
    irq_may = 1'b1;
    begin
      bit resp_a;
      bit resp_b;
      bit [31:0] rdata;
      u_ahb.cycle();
      u_ahb.transfer_pair(1'b1, REG_CTRL, CTRL_START, 1'b1, REG_CTRL, CTRL_START, resp_a, resp_b, rdata);
      if (resp_a) fail("START followed at once by START: first got ERROR");
      if (!resp_b) fail("START in the data phase of a START: OKAY, expected ERROR");
    end
    ahb_write(REG_CTRL, CTRL_START, 1'b1, 1'b1);
    ahb_write(REG_JOB_CONFIG, 32'h2, 1'b1, 1'b1);
    finish_job(r, -1, 2000.0, "START while a START is pending");
    ahb_expect(REG_JOB_CONFIG, 32'h1, JOB_CONFIG_MASK, "JOB_CONFIG after a refused write");

    // START during a load: the packet waits for the job and then completes
    u_load.gap_percent = 0;
    send_vectors(5, 0, 100);
    begin
      longint taken_before;
      taken_before = u_load.taken;
      while (u_load.taken < taken_before + 30) @(posedge clk);
    end
    desc = '0;
    desc[0] = descriptor(6, 64, 32);
    r = model.run_job(1'b0, 1, desc);
    foreach (r.beats[i]) u_wave.expected.push_back(r.beats[i]);
    u_wave.packet_clear();
    ahb_write(REG_JOB_CONFIG, 32'h1);
    ahb_write(REG_RB_DESC0, descriptor_register(desc[0]));
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_START);
    finish_job(r, -1, 2000.0, "START during a load", 1'b0);
    load_settle();
    desc[0] = descriptor(5, 0, 100);
    run_job(1'b0, 1, desc, -1, "vectors loaded around a job");

    bank_meetings();
  endtask

  // Reset entry, part of runs 7 and 8

  // Data beat offered at the first edge after the fall. The last three cases put the beat with ld_last on the edge
  // after the entry edge, on the entry edge and on the edge before it.
  localparam int ENTRY_CASES = 6;
  localparam int ENTRY_PERCENT[8] = '{30, 55, 80, 45, 95, 20, 65, 50};

  function automatic int entry_first(int index, int entry);
    case (index)
      0: return 30;
      1: return 47;
      2: return 70;
      default: return 124 + index - entry;
    endcase
  endfunction

  // Drop the reset a fraction of a cycle after the current rising clk edge (edge 0), hold it 30 ns, and count the
  // handshakes up to the edge after the entry edge. The packet on the stream is abandoned at that edge, before
  // reset_pulse queues the NULL packet.
  task automatic reset_entry(bit core, bit ahb, real fraction, string what, output int beats, output int last_edge);
    int counted;
    int last;
    counted = 0;
    last = 0;
    fork
      begin
        #(fraction * clk_period_ns);
        reset_pulse(core, ahb, 30.0, 1'b0, 1'b0, 1'b0, what);
      end
      begin
        for (int edge_index = 1; edge_index <= entry_edge(ahb) + 1; edge_index++) begin
          @(negedge clk);
          if (ld_valid && ld_ready) begin
            counted++;
            last = edge_index;
          end
        end
        u_load.flush();
      end
    join
    beats = counted;
    last_edge = last;
  endtask

  // Read back the tile's 128 words once the core is out of reset
  task automatic entry_readback(bit ahb, int tile, string what);
    descriptor_t [DESCRIPTORS-1:0] desc;
    u_load.wait_idle();
    if (ahb) ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, {what, ": CORE_RESET after the reset"});
    desc = '0;
    desc[0] = descriptor(tile, 0, BANK_WORDS);
    run_job(1'b0, 1, desc, -1, $sformatf("%s, readback of tile %0d", what, tile));
  endtask

  // Cut a vector packet of 128 beats, offered at one beat a cycle, after the edge that takes data beat first - 1
  task automatic cut_packet(bit core, bit ahb, int tile, int first, real fraction, string what);
    int seen;
    int beats;
    int last_edge;
    u_load.wait_idle();
    send_vectors(tile, 0, BANK_WORDS);

    // Count the packet's handshakes up to edge 0
    seen = 0;
    while (seen <= first) begin
      @(negedge clk);
      if (ld_valid && ld_ready) seen++;
    end
    @(posedge clk);
    reset_entry(core, ahb, fraction, what, beats, last_edge);
    note($sformatf("%s: data beats %0d to %0d taken at edges 1 to %0d%s", what, first, first + beats - 1, last_edge,
                   first + beats == BANK_WORDS ? ", the last with ld_last" : ""));

    // Check that the beats were taken as data, not dropped after an earlier reset
    if (model.load_kind != KIND_VECTORS || model.load_tile != tile || model.load_index != first + beats) begin
      fail($sformatf("%s: the model did not take the packet's beats as data", what));
    end
    entry_readback(ahb, tile, what);
  endtask

  // Offer a vector packet to a closed core clock gate, ld_valid rising after edge rise, with the reset falling
  // between edges 0 and 1
  task automatic cut_closed_gate(bit core, bit ahb, int tile, int rise, real fraction, string what);
    int beats;
    int last_edge;
    expect_gate_closes(4, what);

    // Number the next rising edge -3
    fork
      begin
        repeat (rise + 3) @(negedge clk);
        send_vectors(tile, 0, BANK_WORDS);
      end
      begin
        repeat (3) @(negedge clk);
        @(posedge clk);
        reset_entry(core, ahb, fraction, what, beats, last_edge);
      end
    join
    if (beats == 0) begin
      note({what, ": no beat taken after the fall"});
    end else begin
      note($sformatf("%s: beats taken at edges %0d to %0d", what, last_edge - beats + 1, last_edge));
    end
    entry_readback(ahb, tile, what);
  endtask

  // Cut vector packets by one reset at several beats, then around ld_valid rising on a closed core clock gate
  // ld_valid rises from seven edges before the entry edge to the entry edge, so that the first cases are taken
  // and the last meet the reset.
  task automatic entry_loads(bit core, bit ahb, string name, int tile_offset);
    int entry;
    entry = entry_edge(ahb);
    note($sformatf("%s between two clk edges of a vector packet at one beat a cycle; every beat taken must be written",
                   name));
    for (int i = 0; i < ENTRY_CASES; i++) begin
      cut_packet(core, ahb, (i + tile_offset) % TILES, entry_first(i, entry),
                 ENTRY_PERCENT[(i + tile_offset) % 8] / 100.0,
                 $sformatf("%s before data beat %0d", name, entry_first(i, entry)));
    end
    note($sformatf("%s on a closed core clock gate, ld_valid rising after edges %0d to %0d", name, entry - 7, entry));
    for (int rise = entry - 7; rise <= entry; rise++) begin
      int index;
      index = rise - entry + 7 + tile_offset;
      cut_closed_gate(core, ahb, index % TILES, rise, ENTRY_PERCENT[index % 8] / 100.0,
                      $sformatf("%s, ld_valid rising after edge %0d on a closed gate", name, rise));
    end
  endtask

  // Core writes across the fall of rst_n

  // Band of a write's sampling edge: before the fall, within the accepted periods, in the period after them, later
  function automatic int write_band(real offset);
    if (offset <= 0.0) return 0;
    if (offset <= CORE_WRITE_ACCEPT_PERIODS * hclk_period_ns) return 1;
    if (offset <= (CORE_WRITE_ACCEPT_PERIODS + 1) * hclk_period_ns) return 2;
    return 3;
  endfunction

  function automatic string sampled_at(string what, real offset, string reset);
    if (offset > 0.0) return $sformatf("%s sampled %0.3f ns after %s fell", what, offset, reset);
    return $sformatf("%s sampled %0.3f ns before %s fell", what, -offset, reset);
  endfunction

  function automatic string response_name(bit resp);
    if (resp) return "ERROR";
    return "OKAY";
  endfunction

  // Write a core register or CTRL with the address phase sampled offset ns after rst_n falls (before it, if offset
  // is negative), rst_n held 24 ns. A register write flips the bits of value. Bands below either_band must be
  // accepted, band 3 must be refused, and in every band the effect must match the response.
  task automatic write_at_reset(real offset, bit [11:0] addr, bit [31:0] value, int either_band, string what,
                                output bit accepted);
    bit [31:0] mask;
    bit [31:0] old_value;
    bit [31:0] data;
    bit [31:0] rdata;
    bit [31:0] started;
    bit [31:0] seen;
    bit resp;
    bit done;
    bit unchanged;
    int band;
    real fall;
    string when;
    string effect;
    band = write_band(offset);
    when = sampled_at(what, offset, "rst_n");
    mask = (addr == REG_JOB_CONFIG) ? JOB_CONFIG_MASK : RB_DESC_MASK;
    started = (value == CTRL_START) ? STATUS_JOB_BUSY : STATUS_BIST_BUSY;
    old_value = 32'h0;
    data = value;
    if (addr != REG_CTRL) begin
      ahb_read(addr, old_value);
      data = old_value ^ value;
    end
    u_wave.cut_allowed = 1'b1;

    // Time the fall from the address phase, which is sampled at the tenth rising hclk edge from here
    u_ahb.cycle();
    fall = $realtime - u_ahb.drive_ns + 10.0 * hclk_period_ns - offset;
    if (fall <= $realtime) fatal($sformatf("%s: offset %0.3f ns too late to place the fall", what, offset));
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        #(24.0);
        rst_n = 1'b1;
      end
      begin
        repeat (9) u_ahb.cycle();
        ahb_access(1'b1, addr, 3'd2, data, rdata, resp, 1'b1);

        // Read the effect in the next transfer, before the core's reset can clear a start request
        if (addr != REG_CTRL) begin
          ahb_read(addr, seen, 1'b1);
          done = (seen & mask) == (data & mask);
          unchanged = (seen & mask) == (old_value & mask);
        end else begin
          ahb_read(REG_STATUS, seen, 1'b1);
          done = (seen & started) != 0;
          unchanged = (seen & (STATUS_JOB_BUSY | STATUS_BIST_BUSY | STATUS_REQUEST_PENDING)) == 0;
        end
      end
    join
    accepted = !resp;
    if (addr == REG_CTRL) begin
      if (done) effect = "started";
      else if (unchanged) effect = "nothing started";
      else effect = "neither started nor idle";
      note($sformatf("%s: %s, STATUS %08h, %s", when, response_name(resp), seen, effect));
    end else begin
      if (done) effect = "written";
      else if (unchanged) effect = "unchanged";
      else effect = "neither written nor unchanged";
      note($sformatf("%s: %s, value %08h, %s", when, response_name(resp), seen & mask, effect));
    end
    if (band < either_band && resp) fail({when, ": ERROR, expected OKAY"});
    if (band == 3 && !resp) fail({when, ": OKAY, expected ERROR"});
    if (!resp && !done) begin
      fail($sformatf("%s: OKAY, but %s", when, addr == REG_CTRL ? $sformatf("STATUS %08h shows no start", seen) :
                     $sformatf("the value reads %08h, not %08h", seen & mask, data & mask)));
    end
    if (resp && !unchanged) begin
      fail($sformatf("%s: ERROR, but %s", when, addr == REG_CTRL ? $sformatf("STATUS %08h shows a start", seen) :
                     $sformatf("the value reads %08h, not %08h", seen & mask, old_value & mask)));
    end
    model.core_reset();
    if (accepted && addr == REG_CTRL && value == CTRL_BIST_START) model.bist_run();
    send_null();
    wait_ld_ready(ready_limit(1'b1), when);

    // Check that nothing starts after the reset
    fork
      repeat (30) begin
        @(negedge clk);
        if (wf_valid) fail({when, ": wf_valid rose after the reset"});
      end
      begin
        ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, {when, ": CORE_RESET after the reset"});
        ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, {when, ": STATUS after the reset"});
        ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, {when, ": IRQ_STATUS after the reset"});
      end
    join
    ahb_expect(REG_STATUS, 32'h0, STATUS_JOB_BUSY | STATUS_BIST_BUSY | STATUS_REQUEST_PENDING,
               {when, ": STATUS 30 cycles after the reset"});
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, {when, ": JOB_COUNT after the reset"});
    if (addr != REG_CTRL) ahb_expect(addr, accepted ? data : old_value, mask, {when, ": value after the reset"});
    u_wave.cut_allowed = 1'b0;
  endtask

  // START, then the other core writes, swept across the fall of rst_n
  task automatic entry_writes();
    bit accepted;
    irq_may = 1'b0;
    u_wave.ready_percent = 0;
    note("reset_core: START sampled from 7.75 ns before rst_n falls to 16.75 ns after, in steps of 0.5 ns");
    for (int step = 0; step < 50; step++) begin
      ahb_write(REG_JOB_CONFIG, 32'h1);
      ahb_write(REG_RB_DESC0, descriptor_register(descriptor(0, 0, BANK_WORDS)));
      write_at_reset(0.5 * step - 7.75, REG_CTRL, CTRL_START, 2, "START", accepted);
    end
    note({"reset_core: JOB_CONFIG, RB_DESC0 to RB_DESC3 and BIST_START sampled from 1.75 ns before rst_n falls to ",
          "16.75 ns after"});
    for (int step = 0; step < 38; step++) begin
      real offset;
      offset = 0.5 * step - 1.75;
      case (step % 6)
        0: write_at_reset(offset, REG_JOB_CONFIG, 32'h0000_0103, 2, "JOB_CONFIG", accepted);
        5: write_at_reset(offset, REG_CTRL, CTRL_BIST_START, 2, "BIST_START", accepted);
        default: write_at_reset(offset, REG_RB_DESC0 + 4 * (step % 6 - 1), (32'(rng.bits64()) & RB_DESC_MASK) | 32'h1,
                                2, $sformatf("RB_DESC%0d", step % 6 - 1), accepted);
      endcase
    end
    u_wave.ready_percent = 100;
  endtask

  // Run 7: core reset alone
  task automatic test_reset_core();
    descriptor_t [DESCRIPTORS-1:0] desc;
    wre_job_result r;
    watchdog_ns = 25000.0;
    bring_up(30.0);
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    ahb_write(REG_JOB_CONFIG, 32'h0000_0104);

    // Reset in a load packet that the controller abandons
    send_vectors(7, 64, 64);
    begin
      longint taken_before;
      taken_before = u_load.taken;
      while (u_load.taken < taken_before + 20) @(posedge clk);
    end
    reset_pulse(1'b1, 1'b0, 24.0, 1'b0, 1'b1, 1'b1, "reset in a load packet, packet abandoned");
    u_load.wait_idle();
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, "CORE_RESET after the reset");
    ahb_write(REG_RB_DESC0, descriptor_register(descriptor(1, 2, 3)));
    ahb_expect(REG_RB_DESC0, descriptor_register(descriptor(1, 2, 3)), RB_DESC_MASK, "core write after the reset");
    ahb_expect(REG_JOB_CONFIG, 32'h0000_0104, JOB_CONFIG_MASK, "JOB_CONFIG kept through the core reset");
    ahb_expect(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE, IRQ_MASK, "IRQ_ENABLE kept through the core reset");
    ahb_expect(REG_LOAD_COUNT, 32'h0, 32'hFFFF, "LOAD_COUNT after the core reset");
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS after the core reset");
    send_vectors(7, 64, 64);
    load_settle();

    // Reset in a load packet that the controller goes on sending
    send_vectors(6, 0, 64);
    begin
      longint taken_before;
      taken_before = u_load.taken;
      while (u_load.taken < taken_before + 20) @(posedge clk);
    end
    reset_pulse(1'b1, 1'b0, 24.0, 1'b0, 1'b0, 1'b0, "reset in a load packet, packet continued");
    send_vectors(6, 0, 64);
    load_settle();
    desc = '0;
    desc[0] = descriptor(6, 0, 64);
    desc[1] = descriptor(7, 64, 64);
    run_job(1'b0, 2, desc, -1, "vectors loaded after the resets");

    // Reset during evaluation
    random_programs(4, 30, 10);
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 0, BANK_WORDS);
    start_job(1'b1, DESCRIPTORS, desc, r);
    repeat (20) @(posedge clk);
    if (u_wave.packet_beats != 0) fail("reset during evaluation: readback began too early for the case");
    reset_pulse(1'b1, 1'b0, 24.0, 1'b1, 1'b0, 1'b1, "reset during evaluation");
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, "CORE_RESET after the reset");
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS after a reset during evaluation");
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after a reset during evaluation");
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, "JOB_COUNT after a reset during evaluation");
    repeat (100) @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    send_programs();
    load_settle();
    run_job(1'b1, DESCRIPTORS, desc, -1, "job after the reset during evaluation");

    // Reset during readback
    u_wave.ready_percent = 50;
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 0, BANK_WORDS);
    start_job(1'b0, DESCRIPTORS, desc, r);
    while (u_wave.packet_beats < 100) @(posedge clk);
    begin
      int lasts;
      lasts = u_wave.lasts_seen;
      reset_pulse(1'b1, 1'b0, 24.0, 1'b0, 1'b0, 1'b0, "reset during readback");
      if (u_wave.lasts_seen != lasts) fail("reset during readback: the cut packet ended with wf_last");
    end
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, "CORE_RESET after the reset");
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after a reset during readback");
    u_wave.ready_percent = 100;
    run_job(1'b0, DESCRIPTORS, desc, -1, "readback after the reset during readback");

    // Core writes around the fall of rst_n, and reset entry in a load packet
    entry_writes();
    entry_loads(1'b1, 1'b0, "rst_n", 0);
    read_all("after the core resets");
  endtask

  // Run 8: AHB reset alone
  task automatic hresetn_pulse(real length_ns, bit cut_job, string what);
    u_ahb.cycle();
    reset_pulse(1'b0, 1'b1, length_ns, cut_job, 1'b0, 1'b0, what);
  endtask

  task automatic test_reset_ahb();
    descriptor_t [DESCRIPTORS-1:0] desc;
    wre_job_result r;
    watchdog_ns = 15000.0;
    bring_up(30.0);
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    random_programs(4, 30, 10);
    load_settle();

    // AHB reset during evaluation, then an access at the first allowed cycle
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 0, BANK_WORDS);
    start_job(1'b1, DESCRIPTORS, desc, r);
    repeat (20) @(posedge clk);
    u_ahb.cycle();
    begin
      real start;
      start = $realtime;
      irq_may = 1'b0;
      u_wave.cut_allowed = 1'b1;
      hresetn = 1'b0;
      fork
        begin
          wait_ld_low(8, "AHB reset during evaluation");
          send_null();
        end
      join
      #(start + 24.0 - $realtime);
      hresetn = 1'b1;
      model.core_reset();
      model.job_cut();
      u_wave.expected.delete();
    end

    // Watch for ld_ready while the AHB side is accessed; the core clock gate may close again before those end
    fork
      wait_ld_ready(ready_limit(1'b0), "AHB reset during evaluation");
    join_none
    u_ahb.cycle();
    u_ahb.cycle();
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the first cycle after the AHB reset", 1'b1);
    ahb_write(REG_JOB_CONFIG, 32'h0000_0101, 1'b0, 1'b1);
    ahb_expect(REG_JOB_CONFIG, 32'h0000_0101, JOB_CONFIG_MASK, "JOB_CONFIG written right after the AHB reset", 1'b1);
    u_wave.cut_allowed = 1'b0;
    ahb_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, "IRQ_ENABLE after the AHB reset");
    ahb_expect(REG_RB_DESC0, 32'h0, RB_DESC_MASK, "RB_DESC0 after the AHB reset");
    ahb_poll(REG_STATUS, 32'h0, STATUS_MASK, 10, "STATUS after the AHB reset");
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after the AHB reset");
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, "JOB_COUNT after the AHB reset");
    ahb_expect(REG_LOAD_COUNT, 32'h0, 32'hFFFF, "LOAD_COUNT after the AHB reset");
    note("AHB reset during evaluation: job cleared, registers reset");
    repeat (60) @(posedge clk);
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);

    // AHB reset during readback, with the packet held by wf_ready
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    u_wave.ready_percent = 30;
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 0, 64);
    start_job(1'b0, DESCRIPTORS, desc, r);
    while (u_wave.packet_beats < 40) @(posedge clk);
    hresetn_pulse(24.0, 1'b0, "AHB reset during readback");
    ahb_poll(REG_STATUS, 32'h0, STATUS_MASK, 10, "STATUS after the AHB reset");
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    u_wave.ready_percent = 100;

    // AHB reset while idle
    hresetn_pulse(24.0, 1'b0, "AHB reset while idle");
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);

    // Reset entry in a load packet
    entry_loads(1'b0, 1'b1, "hresetn", 3);

    // A normal job afterwards
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    send_programs();
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "job after the AHB resets");
    read_all("after the AHB resets");
  endtask

  // Run 9: both resets across a START handshake
  task automatic random_inputs(real length_ns);
    real start;
    start = $realtime;
    for (int i = 0; i < 40; i++) begin
      send_null();
      u_load.send(rng.bits256(), rng.chance(30));
    end
    u_load.gap_percent = 50;
    while ($realtime - start < length_ns) begin
      @(posedge hclk);
      #(0.4);
      u_ahb.hsel = rng.chance(50);
      u_ahb.haddr = rng.chance(50) ? REG_CTRL : rng.below(4096);
      u_ahb.htrans = rng.chance(50) ? 2'b10 : 2'b00;
      u_ahb.hwrite = rng.chance(50);
      u_ahb.hsize = rng.chance(80) ? 3'd2 : rng.below(8);
      u_ahb.hwdata = rng.chance(50) ? rng.below(4) : rng.bits64();
    end
    u_ahb.hsel = 1'b0;
    u_ahb.htrans = 2'b00;
    u_ahb.hwrite = 1'b0;
    u_ahb.hsize = 3'd2;
    u_load.gap_percent = 0;
  endtask

  task automatic test_reset_cross();
    descriptor_t [DESCRIPTORS-1:0] desc;
    int steps;
    watchdog_ns = 30000.0;
    steps = 24;

    // Random activity before the first reset, then both resets at the minimum length
    note("reset_cross: random inputs from the start state, then both resets at 24 ns");
    random_inputs(60.0);
    u_load.flush();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(10.0);
    checks_on = 1'b1;
    u_ahb.checking = 1'b1;
    u_wave.checking = 1'b1;
    u_wave.cut_allowed = 1'b1;
    #(14.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    model.core_reset();
    feed_on = 1'b1;
    wait_ld_ready(ready_limit(1'b1), "first reset");
    u_wave.cut_allowed = 1'b0;
    u_ahb.cycle();
    u_ahb.cycle();
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the first reset", 1'b1);
    ahb_poll(REG_STATUS, 32'h0, STATUS_MASK, 10, "STATUS after the first reset");
    ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after the first reset");
    send_null();
    u_load.wait_idle();

    // Each reset, and both, stepped through a START handshake
    for (int variant = 0; variant < 3; variant++) begin
      bit core;
      bit ahb;
      core = (variant != 1);
      ahb = (variant != 0);
      note($sformatf("reset_cross: %s stepped over %0d core cycles of a START handshake",
                     variant == 0 ? "rst_n" : variant == 1 ? "hresetn" : "both resets", steps));
      for (int step = 0; step < steps; step++) begin
        real start;
        u_wave.ready_percent = 0;
        ahb_write(REG_JOB_CONFIG, 32'h1);
        ahb_write(REG_RB_DESC0, descriptor_register(descriptor(0, 0, BANK_WORDS)));
        ahb_write(REG_CTRL, CTRL_START);
        #(step * clk_period_ns);
        start = $realtime;
        u_wave.cut_allowed = 1'b1;
        if (core) rst_n = 1'b0;
        if (ahb) hresetn = 1'b0;
        repeat (entry_edge(ahb) + 2) @(negedge clk);
        wait_ld_low(2, "reset in a START handshake");
        send_null();
        #(start + 24.0 - $realtime);
        rst_n = 1'b1;
        hresetn = 1'b1;
        model.core_reset();
        wait_ld_ready(ready_limit(core), "reset in a START handshake");
        u_ahb.cycle();
        u_ahb.cycle();
        ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, "CORE_RESET after a reset in a handshake");
        ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, $sformatf("STATUS after %s in step %0d",
                   variant == 0 ? "rst_n" : variant == 1 ? "hresetn" : "both resets", step));
        ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, "IRQ_STATUS after a reset in a handshake");
        repeat (30) begin
          @(negedge clk);
          if (wf_valid) fail($sformatf("wf_valid rose after a reset in step %0d", step));
        end
        ahb_expect(REG_STATUS, 32'h0, STATUS_JOB_BUSY | STATUS_BIST_BUSY,
                   $sformatf("STATUS 30 cycles after a reset in step %0d: no job may start", step));
        u_wave.cut_allowed = 1'b0;
        u_load.wait_idle();
        if (ahb) ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
      end
    end

    // A normal job afterwards
    u_wave.ready_percent = 100;
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    random_programs(3, 16, 10);
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(2 * i, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "job after the reset steps");
  endtask

  // Metastability run: resets at random offsets from core writes
  // The simulator's metastability run gives every flip-flop that takes a reset as data either value at the first
  // edge after the fall, so this test judges no synchronizer depth and waits generously after each reset.

  function automatic string kind_name(int kind);
    case (kind)
      0: return "START";
      1: return "BIST_START";
      2: return "JOB_CONFIG";
      default: return $sformatf("RB_DESC%0d", kind - 3);
    endcase
  endfunction

  function automatic bit [11:0] kind_address(int kind);
    case (kind)
      0, 1: return REG_CTRL;
      2: return REG_JOB_CONFIG;
      default: return REG_RB_DESC0 + 4 * (kind - 3);
    endcase
  endfunction

  function automatic bit [31:0] kind_value(int kind);
    case (kind)
      0: return CTRL_START;
      1: return CTRL_BIST_START;
      2: return (32'(rng.bits64()) & JOB_CONFIG_MASK) | 32'h1;
      default: return (32'(rng.bits64()) & RB_DESC_MASK) | 32'h1;
    endcase
  endfunction

  // Offset of a fall from the sampling edge, to the picosecond
  // Half the falls land within 60 ps of an hclk edge, the rest anywhere from 1.5 periods before the sampling edge
  // to 4.5 periods after it. A fall never meets an hclk edge exactly, where the simulator would order the two.
  function automatic real random_offset();
    int period;
    int ps;
    period = int'(hclk_period_ns * 1000.0);
    if (rng.chance(50)) begin
      ps = rng.range(-3 * period / 2, 9 * period / 2);
    end else begin
      ps = period * rng.range(0, 4);
      ps += rng.range(-60, 60);
    end
    if (ps % period == 0) ps++;
    return ps / 1000.0;
  endfunction

  // Bus at rest while the AHB unit is in reset
  bit bus_watch = 1'b0;

  function automatic void check_bus_rest(string where);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB unit in reset, %s: hreadyout %b hresp %b, expected 1 and 0", where, ahb_hreadyout,
                     ahb_hresp));
    end
  endfunction

  always @(negedge hclk) begin
    if (bus_watch) check_bus_rest("falling hclk");
  end

  always @(posedge hclk) begin
    #(0.1);
    if (bus_watch) check_bus_rest("after rising hclk");
  end

  // Write a core register or CTRL with the address phase sampled offset ns after hresetn falls, with rst_n as well
  // if core is set, held 24 ns. The AHB unit and the master are reset, so the response is not judged, only the bus
  // at rest through the reset and every register at its reset value afterwards.
  task automatic bus_reset_write(bit core, real offset, bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] rdata;
    bit resp;
    real fall;
    string when;
    string reset;
    if (core) reset = "both resets";
    else reset = "hresetn";
    when = sampled_at(what, offset, reset);

    // Registers away from their reset values
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    ahb_write(REG_JOB_CONFIG, 32'h1);
    ahb_write(REG_RB_DESC0, descriptor_register(descriptor(0, 0, BANK_WORDS)));
    for (int i = 1; i < DESCRIPTORS; i++) begin
      ahb_write(REG_RB_DESC0 + 4 * i, (32'(rng.bits64()) & RB_DESC_MASK) | 32'h1);
    end
    u_wave.cut_allowed = 1'b1;

    // Time the fall from the address phase, as write_at_reset does
    u_ahb.cycle();
    fall = $realtime - u_ahb.drive_ns + 10.0 * hclk_period_ns - offset;
    if (fall <= $realtime) fatal($sformatf("%s: offset %0.3f ns too late to place the fall", what, offset));
    fork
      begin
        #(fall - $realtime);
        if (core) rst_n = 1'b0;
        hresetn = 1'b0;
        irq_may = 1'b0;
        bus_watch = 1'b1;
        #(0.001);
        check_bus_rest("at the fall");
        #(24.0 - 0.001);
        rst_n = 1'b1;
        hresetn = 1'b1;

        // The AHB unit leaves reset at the second rising hclk edge
        repeat (2) @(posedge hclk);
        bus_watch = 1'b0;
      end
      begin
        repeat (9) u_ahb.cycle();
        ahb_access(1'b1, addr, 3'd2, value, rdata, resp, 1'b1);
      end
    join
    model.core_reset();
    send_null();
    wait_ld_ready(ready_limit(core), when);

    // Check the reset values, and that nothing starts
    fork
      repeat (30) begin
        @(negedge clk);
        if (wf_valid) fail({when, ": wf_valid rose after the reset"});
      end
      begin
        ahb_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, {when, ": IRQ_ENABLE after the reset"});
        ahb_expect(REG_JOB_CONFIG, 32'h0, JOB_CONFIG_MASK, {when, ": JOB_CONFIG after the reset"});
        for (int i = 0; i < DESCRIPTORS; i++) begin
          ahb_expect(REG_RB_DESC0 + 4 * i, 32'h0, RB_DESC_MASK, $sformatf("%s: RB_DESC%0d after the reset", when, i));
        end
        ahb_poll(REG_STATUS, 32'h0, STATUS_MASK, 20, {when, ": STATUS after the reset"});
        ahb_expect(REG_IRQ_STATUS, 32'h0, IRQ_MASK, {when, ": IRQ_STATUS after the reset"});
      end
    join
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, {when, ": STATUS 30 cycles after the reset"});
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, {when, ": JOB_COUNT after the reset"});
    ahb_expect(REG_LOAD_COUNT, 32'h0, 32'hFFFF, {when, ": LOAD_COUNT after the reset"});
    u_wave.cut_allowed = 1'b0;
    note({when, ": bus at rest through the reset, registers at their reset values"});
  endtask

  task automatic test_reset_meta();
    descriptor_t [DESCRIPTORS-1:0] desc;
    int counts[7][4][2];
    int core_falls;
    int bus_falls;
    string bands[4];
    watchdog_ns = 60000.0;
    core_falls = 350;
    bus_falls = 42;
    entry_edges_core = 20;
    leave_edges_core = RESET_EDGES_AHB;
    ready_limit_core = 60;
    bring_up(30.0);
    irq_may = 1'b0;
    u_wave.ready_percent = 0;

    // rst_n alone around each kind of core write in turn
    note($sformatf("reset_meta: %0d falls of rst_n at random offsets from core writes, 24 ns each", core_falls));
    for (int i = 0; i < core_falls; i++) begin
      int kind;
      real offset;
      bit accepted;
      kind = i % 7;
      offset = random_offset();
      if (kind == 0) begin
        ahb_write(REG_JOB_CONFIG, 32'h1);
        ahb_write(REG_RB_DESC0, descriptor_register(descriptor(0, 0, BANK_WORDS)));
      end
      write_at_reset(offset, kind_address(kind), kind_value(kind), 1, kind_name(kind), accepted);
      counts[kind][write_band(offset)][accepted]++;
    end

    // hresetn alone and both resets around core writes
    note($sformatf("reset_meta: %0d falls of hresetn, alone and with rst_n, at random offsets from core writes",
                   bus_falls));
    for (int i = 0; i < bus_falls; i++) begin
      int kind;
      real offset;
      bit [31:0] value;
      kind = (i / 2) % 7;
      offset = random_offset();
      value = kind_value(kind);
      bus_reset_write(i % 2, offset, kind_address(kind), value, kind_name(kind));
    end

    // A job after the resets
    u_wave.ready_percent = 100;
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    send_vectors(2, 0, BANK_WORDS);
    load_settle();
    desc = '0;
    desc[0] = descriptor(2, 0, BANK_WORDS);
    run_job(1'b0, 1, desc, -1, "reset_meta: readback after the resets");

    // Outcomes by kind and band
    bands = '{"before the fall", $sformatf("up to %0d hclk periods after", CORE_WRITE_ACCEPT_PERIODS),
              $sformatf("%0d to %0d periods after", CORE_WRITE_ACCEPT_PERIODS, CORE_WRITE_ACCEPT_PERIODS + 1),
              $sformatf("over %0d periods after", CORE_WRITE_ACCEPT_PERIODS + 1)};
    for (int kind = 0; kind < 7; kind++) begin
      string line;
      line = $sformatf("reset_meta: %s", kind_name(kind));
      for (int band = 0; band < 4; band++) begin
        if (band > 0) line = {line, ","};
        line = {line, $sformatf(" %s %0d OKAY %0d ERROR", bands[band], counts[kind][band][1], counts[kind][band][0])};
      end
      note(line);
    end
    note($sformatf("reset_meta: %0d falls of hresetn alone and %0d of both resets, bus at rest and registers reset",
                   (bus_falls + 1) / 2, bus_falls / 2));
  endtask

  // Run outside sign-off: the two resets overlapping
  // Each case gives the four reset edges in ns from the first fall. From 12 ns into the reset the stream holds a NULL
  // packet and a vector packet of four data beats; the packet must be written once the engine is out of reset. The
  // bench's reset checks keep the engine in reset while either reset is low once it has entered, so ld_ready must
  // stay low until the leave edge of the later release. While the AHB unit is out of reset and rst_n low, STATUS is
  // read back to back and CORE_RESET must read 1.

  task automatic overlap_case(real core_fall, real core_rise, real ahb_fall, real ahb_rise, int index,
                              string what);
    int tile;
    int start;
    int reads;
    int cleared;
    real last_rise;
    tile = index % TILES;
    start = (4 * (index / TILES)) % BANK_WORDS;
    reads = 0;
    cleared = 0;
    last_rise = core_rise > ahb_rise ? core_rise : ahb_rise;

    // A random phase of the first fall against clk, never on an edge
    @(posedge clk);
    #(rng.range(1, 713) / 1000.0 * clk_period_ns / 0.714);
    u_wave.cut_allowed = 1'b1;
    fork
      begin
        #(core_fall);
        rst_n = 1'b0;
        #(core_rise - core_fall);
        rst_n = 1'b1;
      end
      begin
        #(ahb_fall);
        hresetn = 1'b0;
        irq_may = 1'b0;
        #(ahb_rise - ahb_fall);
        hresetn = 1'b1;
      end
      begin
        // The model's reset at the later release, before ld_ready can rise
        #(last_rise);
        model.core_reset();
        wait_ld_ready(ready_limit(1'b1), what);
      end
      begin
        #(12.0);
        send_null();
        u_load.send(load_header(KIND_VECTORS, tile, start, 4), 1'b0);
        for (int i = 0; i < 4; i++) u_load.send(rng.bits256(), i == 3);
      end
      begin
        // STATUS from the AHB unit's first transfer, while rst_n is low
        #(ahb_rise);
        u_ahb.cycle();
        u_ahb.cycle();
        while (!rst_n) begin
          bit [31:0] value;
          ahb_read(REG_STATUS, value, 1'b1);
          reads++;
          if (!(value & STATUS_CORE_RESET)) cleared++;
        end
      end
    join
    if (cleared != 0) begin
      fail($sformatf("%s: CORE_RESET read 0 in %0d of %0d reads of STATUS while rst_n was low", what, cleared, reads));
    end
    u_wave.cut_allowed = 1'b0;

    // The NULL packet and then the vector packet, written
    u_load.wait_idle();
    repeat (6) @(posedge clk);
    if (model.load_count != 1) fail({what, ": the bench's model did not take the packet"});
    ahb_poll(REG_LOAD_COUNT, 32'h1, 32'hFFFF, 20, {what, ": LOAD_COUNT after the reset"});
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET | STATUS_LOAD_ERROR, 10, {what, ": STATUS after the reset"});
    note($sformatf("%s: ld_ready %0d cycles after the later release, %0d STATUS reads with rst_n low, packet %0d:%0d",
                   what, ready_delay + 1, reads, tile, start));
  endtask

  task automatic test_reset_overlap();
    real period;
    int index;
    watchdog_ns = 60000.0;
    period = clk_period_ns;
    index = 0;
    bring_up(30.0);
    irq_may = 1'b0;

    // hresetn first, rst_n falling 0 to 10 clk periods before hresetn rises, in steps of an eighth of a period
    note("reset_overlap: hresetn low 30 ns, rst_n falling 0 to 10 clk periods before it rises and low 31 ns");
    for (int step = 0; step <= 80; step++) begin
      real lead;
      lead = step * period / 8.0;
      overlap_case(30.0 - lead, 61.0 - lead, 0.0, 30.0, index++,
                   $sformatf("reset_overlap: rst_n falling %0.3f ns before hresetn rises", lead));
    end

    // The same within half a period, where the two synchronizers may resolve the two edges one clk edge apart
    note("reset_overlap: as before, rst_n falling 1 to 356 ps before hresetn rises, 48 cases");
    for (int step = 0; step < 48; step++) begin
      real lead;
      lead = rng.range(1, 356) / 1000.0;
      overlap_case(30.0 - lead, 61.0 - lead, 0.0, 30.0, index++,
                   $sformatf("reset_overlap: rst_n falling %0.3f ns before hresetn rises", lead));
    end

    // rst_n first, hresetn falling 0 to 10 periods later and rising before rst_n rises
    note("reset_overlap: rst_n low 40 ns, hresetn falling 0 to 10 clk periods after it, low 24 ns");
    for (int step = 0; step <= 20; step++) begin
      real delay;
      delay = step * period / 2.0;
      overlap_case(0.0, 40.0, delay, delay + 24.0, index++,
                   $sformatf("reset_overlap: hresetn falling %0.3f ns after rst_n, rising first", delay));
    end

    // rst_n first, hresetn falling 0 to 10 periods later and rising 0 to 10 periods after rst_n rises
    note({"reset_overlap: rst_n low 34 ns, hresetn falling 0 to 10 clk periods after it and rising 10 to 0 periods ",
          "after it rises"});
    for (int step = 0; step <= 20; step++) begin
      real delay;
      real after;
      delay = step * period / 2.0;
      after = (20 - step) * period / 2.0;
      overlap_case(0.0, 34.0, delay, 34.0 + after, index++,
                   $sformatf("reset_overlap: hresetn falling %0.3f ns after rst_n, rising %0.3f ns after it", delay,
                             after));
    end

    // hresetn first, rst_n falling inside and rising 3 to 17 ns before hresetn rises
    note("reset_overlap: hresetn low 34 to 41 ns, rst_n falling 0 to 10 clk periods after it and low 24 ns");
    for (int step = 0; step <= 20; step++) begin
      real delay;
      real after;
      delay = (20 - step) * period / 2.0;
      after = step * period / 2.0;
      overlap_case(delay, delay + 24.0, 0.0, 34.0 + after, index++,
                   $sformatf("reset_overlap: rst_n falling %0.3f ns after hresetn and rising %0.3f ns before it",
                             delay, 34.0 + after - delay - 24.0));
    end
    note($sformatf("reset_overlap: %0d cases", index));

    // Every packet read back
    ahb_write(REG_IRQ_ENABLE, IRQ_JOB_DONE | IRQ_BIST_DONE);
    u_wave.ready_percent = 100;
    read_all("reset_overlap: after the resets");
  endtask

  // Run 10: memory BIST
  task automatic test_bist();
    descriptor_t [DESCRIPTORS-1:0] desc;
    longint low_cycles;
    watchdog_ns = 55000.0;
    bring_up(30.0);

    // BIST with read data bit 37 of vector bank 26 stuck at 1
    wre_sram_fault_pkg::instance_name = "u_bank26";
    wre_sram_fault_pkg::data_bit = 37;
    wre_sram_fault_pkg::stuck_value = 1'b1;
    wre_sram_fault_pkg::active = 1'b1;
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_BIST_START);
    model.bist_run();
    model.bist_fail[8 + 26] = 1'b1;
    note("bist: running with bit 37 of vector bank 26 stuck at 1");
    wait_irq(20000.0, "BIST with a stuck bit");
    wre_sram_fault_pkg::active = 1'b0;
    ahb_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_MASK, "IRQ_STATUS after BIST with a stuck bit");
    ahb_expect(REG_STATUS, expected_status(), STATUS_MASK, "STATUS after BIST with a stuck bit");
    ahb_expect(REG_STATUS, STATUS_BIST_FAIL, STATUS_BIST_FAIL, "BIST_FAIL in STATUS after BIST with a stuck bit");
    ahb_expect(REG_BIST_FAIL_LOW, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL_LOW after BIST with a stuck bit");
    ahb_expect(REG_BIST_FAIL_HIGH, 32'h4, 32'hFF, "BIST_FAIL_HIGH after BIST with a stuck bit");
    clear_irq(IRQ_BIST_DONE);
    note("bist: vector bank 26 reported failing; the next BIST must clear it");

    // BIST_START in the middle of a load packet
    u_load.gap_percent = 0;
    send_vectors(3, 0, 128);
    while (u_load.taken < 40) @(posedge clk);
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_BIST_START);
    wait_ld_low(40, "BIST start");
    model.bist_run();
    note("bist: running; START, BIST_START and core writes must be refused");
    low_cycles = cycle;
    ahb_expect(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_JOB_BUSY, "STATUS during BIST");
    ahb_write(REG_CTRL, CTRL_START, 1'b1);
    ahb_write(REG_CTRL, CTRL_BIST_START, 1'b1);
    ahb_write(REG_JOB_CONFIG, 32'h0000_0101, 1'b1);
    ahb_expect(REG_JOB_CONFIG, 32'h0, JOB_CONFIG_MASK, "JOB_CONFIG after a refused write during BIST");
    while (!ld_ready) @(negedge clk);
    low_cycles = cycle - low_cycles;
    wait_irq(2000.0, "BIST");
    ahb_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_MASK, "IRQ_STATUS after BIST");
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS after BIST");
    ahb_expect(REG_BIST_FAIL_LOW, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL_LOW");
    ahb_expect(REG_BIST_FAIL_HIGH, 32'h0, 32'hFF, "BIST_FAIL_HIGH");
    clear_irq(IRQ_BIST_DONE);
    note($sformatf("bist: passed, ld_ready low for %0d cycles", low_cycles));
    if (low_cycles < 4 * 2560) fail($sformatf("BIST took %0d cycles, fewer than four marches over a 256-word bank",
                                              low_cycles));
    load_settle();
    desc = '0;
    desc[0] = descriptor(3, 0, BANK_WORDS);
    run_job(1'b0, 1, desc, -1, "vectors loaded around BIST");

    // Normal operation after BIST
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    random_programs(3, 16, 10);
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "job after BIST");
  endtask

  // Run 11: a program that fills its bank
  task automatic test_fill();
    descriptor_t [DESCRIPTORS-1:0] desc;
    int sizes[TILES][$];
    watchdog_ns = 10000.0;
    bring_up(30.0);
    for (int t = 0; t < TILES; t++) begin
      send_vectors(t, 0, 64);
    end
    load_settle();
    for (int t = 0; t < TILES; t++) begin
      sizes[t].delete();
      sizes[t].push_back(t == 0 ? 128 : rng.range(1, 20));
      sizes[t].push_back(t == 0 ? 127 : rng.range(0, 20));
    end
    gen.take_known(model);
    gen.build(sizes);
    if (gen.words[0].size() != PROGRAM_WORDS) fail($sformatf("fill: tile 0 program has %0d words",
                                                             gen.words[0].size()));
    note("fill: tile 0 program of 256 words in two levels, END in word 255");
    send_programs();
    load_settle();
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i, 0, BANK_WORDS);
    run_job(1'b1, DESCRIPTORS, desc, -1, "program that fills a bank");
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(i + 4, 0, BANK_WORDS);
    run_job(1'b0, DESCRIPTORS, desc, -1, "readback of tiles 4 to 7");
  endtask

  // Run 12: core clock gate, seen through ld_ready while the engine is idle

  // Wait for the gate to close, then check that it stays closed
  task automatic expect_gate_closes(int stay, string what);
    int waited;
    waited = 0;
    @(negedge clk);
    while (ld_ready) begin
      waited++;
      if (waited > CLOCK_CLOSE_CYCLES) begin
        fail($sformatf("%s: ld_ready still high %0d cycles after the engine went idle", what, CLOCK_CLOSE_CYCLES));
        return;
      end
      @(negedge clk);
    end
    for (int i = 0; i < stay; i++) begin
      @(negedge clk);
      if (ld_ready) begin
        fail($sformatf("%s: ld_ready rose %0d cycles after the gate closed, with nothing to wake it", what, i + 1));
        return;
      end
    end
    note($sformatf("%s: gate closed within %0d cycles and stayed closed %0d cycles", what, waited, stay));
  endtask

  // Offer a NULL beat to a closed gate and check that ld_ready rises exactly one cycle later
  task automatic null_wake(string what);
    send_null();
    @(negedge clk);
    if (!ld_valid) fail({what, ": ld_valid not driven"});
    if (ld_ready) fail({what, ": ld_ready high in the cycle that ld_valid rose on a closed gate"});
    for (int i = 0; i < CLOCK_WAKE_CYCLES; i++) @(negedge clk);
    if (!ld_ready) fail($sformatf("%s: ld_ready low %0d cycles after ld_valid rose", what, CLOCK_WAKE_CYCLES));
  endtask

  // Count the cycles that ld_ready stays high after a NULL beat is taken, leaving the call at the last high cycle
  task automatic hold_count(int last_check, string what);
    for (int i = 1; i <= last_check; i++) begin
      @(negedge clk);
      if (!ld_ready) begin
        fail($sformatf("%s: ld_ready fell %0d cycles after the beat, expected %0d", what, i, CLOCK_HOLD_CYCLES + 1));
        return;
      end
    end
  endtask

  task automatic test_gating();
    descriptor_t [DESCRIPTORS-1:0] desc;
    wre_job_result r;
    bit [31:0] value;
    watchdog_ns = 20000.0;
    bring_up(30.0);
    expect_gate_closes(40, "after bring-up");

    // Wake on ld_valid and close exactly after the hold-off
    null_wake("NULL beat on a closed gate");
    hold_count(CLOCK_HOLD_CYCLES - 1, "first NULL beat");

    // A beat in the last cycle before the gate closes is taken and keeps the gate open
    send_null();
    @(negedge clk);
    if (!ld_valid || !ld_ready) fail("NULL beat in the last open cycle: not offered or not ready");
    note("gating: NULL beat taken in the last cycle before the gate would close");
    hold_count(CLOCK_HOLD_CYCLES, "NULL beat in the last open cycle");

    // A beat in the first closed cycle waits for the gate
    null_wake("NULL beat in the first closed cycle");
    hold_count(CLOCK_HOLD_CYCLES, "NULL beat in the first closed cycle");
    @(negedge clk);
    if (ld_ready) fail($sformatf("ld_ready still high %0d cycles after a NULL beat", CLOCK_HOLD_CYCLES + 1));
    u_load.wait_idle();

    // Status reads are served from the AHB side and do not wake the core
    send_vectors(5, 10, 6);
    load_settle();
    fork
      expect_gate_closes(60, "vector packet, then status reads");
      begin
        repeat (24) @(posedge clk);
        ahb_expect(REG_LOAD_COUNT, model.load_count, 32'hFFFF, "LOAD_COUNT with the gate closed");
        ahb_expect(REG_STATUS, expected_status(), STATUS_MASK | STATUS_CORE_RESET | STATUS_REQUEST_PENDING,
                   "STATUS with the gate closed");
        ahb_expect(REG_JOB_COUNT, model.job_count, 32'hFFFF, "JOB_COUNT with the gate closed");
        ahb_write(REG_JOB_CONFIG, JOB_CONFIG_EVAL_ENABLE | 2);
        ahb_write(REG_RB_DESC0 + 4, descriptor_register(descriptor(3, 5, 7)));
      end
    join

    // START wakes the core: evaluation and readback, then readback alone with a stalled stream
    random_programs(2, 8, 6);
    load_settle();
    expect_gate_closes(20, "programs loaded");
    for (int i = 0; i < DESCRIPTORS; i++) desc[i] = descriptor(2 * i + 1, rng.below(BANK_WORDS), 24);
    run_job(1'b1, DESCRIPTORS, desc, -1, "gating: START on a closed gate, evaluation and readback");
    expect_gate_closes(40, "after the evaluation job");
    ahb_expect(REG_JOB_COUNT, model.job_count, 32'hFFFF, "JOB_COUNT with the gate closed after a job");
    ahb_read(REG_EVAL_CYCLES, value);
    if (value[15:0] != last_eval_cycles) fail("EVAL_CYCLES changed after the gate closed");

    u_wave.ready_percent = 0;
    desc = '0;
    desc[0] = descriptor(5, 10, 6);
    start_job(1'b0, 1, desc, r);
    repeat (200) @(posedge clk);
    note("gating: readback stalled 200 cycles, releasing wf_ready");
    u_wave.ready_percent = 100;
    finish_job(r, -1, 5000.0, "gating: START on a closed gate, readback across a stall");
    expect_gate_closes(40, "after the readback job");

    // BIST_START wakes the core
    irq_may = 1'b1;
    ahb_write(REG_CTRL, CTRL_BIST_START);
    model.bist_run();
    wait_irq(20000.0, "gating: BIST on a closed gate");
    ahb_expect(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_MASK, "IRQ_STATUS after BIST");
    clear_irq(IRQ_BIST_DONE);
    expect_gate_closes(40, "after BIST");
    ahb_expect(REG_STATUS, 32'h0, STATUS_MASK, "STATUS with the gate closed after BIST");
    ahb_expect(REG_BIST_FAIL_LOW, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL_LOW with the gate closed after BIST");

    // A core reset on a closed gate, with nothing offered, must still clear the core
    note("gating: core reset on a closed gate");
    rst_n = 1'b0;
    repeat (40) begin
      @(negedge clk);
      if (ld_ready) fail("gating: ld_ready high while rst_n is low on a closed gate");
    end
    rst_n = 1'b1;
    model.core_reset();
    repeat (30) @(negedge clk);
    send_null();
    u_load.wait_idle();
    expect_gate_closes(40, "after the core reset");
    ahb_poll(REG_STATUS, 32'h0, STATUS_CORE_RESET, 10, "CORE_RESET after the reset on a closed gate");
    ahb_expect(REG_LOAD_COUNT, 32'h0, 32'hFFFF, "LOAD_COUNT after a core reset on a closed gate");
    ahb_expect(REG_JOB_COUNT, 32'h0, 32'hFFFF, "JOB_COUNT after a core reset on a closed gate");
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new(LANES);
    gen = new(LANES, rng);
    u_load.set_seed(seed);
    u_wave.set_seed(seed);
    #0.05;
    u_load.drive_ns = 0.2 * clk_period_ns;
    u_wave.drive_ns = 0.2 * clk_period_ns;
    u_ahb.drive_ns = 0.2 * hclk_period_ns;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns, %0d lanes", test_name, seed,
                   clk_period_ns, hclk_period_ns, LANES));
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "shift": test_shift();
      "random": test_random();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_cross": test_reset_cross();
      "reset_meta": test_reset_meta();
      "reset_overlap": test_reset_overlap();
      "bist": test_bist();
      "fill": test_fill();
      "gating": test_gating();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

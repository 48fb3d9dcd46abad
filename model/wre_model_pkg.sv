// Katoomba-WRE reference model

`timescale 1ns/1ps

package wre_model_pkg;

  // Sizes
  localparam int TILES = 8;
  localparam int SLOTS = 32;
  localparam int HOME_BANKS = 4;
  localparam int BANKS = 32;
  localparam int BANK_WORDS = 128;
  localparam int PROGRAM_WORDS = 256;
  localparam int DESCRIPTORS = 4;

  // Program timing in issued words, valid at every lane count
  localparam int RESULT_DISTANCE = 3;
  localparam int FETCH_DISTANCE = 4;
  localparam int BARRIER_GAP = 6;
  // Cycles from a lane's issue to the first fetch that reads its bank write
  localparam int BANK_WRITE_CYCLES = 4;

  // Core clock gate as seen at the load port: ld_ready rises this many cycles after ld_valid while the gate is
  // closed, stays high this many cycles after an idle engine takes a NULL beat, and falls at most this many cycles
  // after the engine's last activity
  localparam int CLOCK_WAKE_CYCLES = 1;
  localparam int CLOCK_HOLD_CYCLES = 9;
  localparam int CLOCK_CLOSE_CYCLES = 24;

  // Reset edges at the ports
  // After rst_n alone falls, the core enters reset at this rising clk edge or the next, and it leaves reset likewise
  // after the later reset rises. hresetn takes fewer edges both ways.
  localparam int RESET_EDGES_CORE = 13;
  localparam int RESET_EDGES_AHB = 4;

  // Core writes sampled up to this many hclk periods after rst_n falls are accepted, those sampled over one period
  // later are refused, and a write in between can go either way.
  localparam int CORE_WRITE_ACCEPT_PERIODS = 2;

  // Input words of a tile in the sustained workload: each of its 124 fetches reads one bank word of them once
  localparam int WORKLOAD_INPUT_WORDS = 31;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_JOB_CONFIG = 12'h014;
  localparam bit [11:0] REG_RB_DESC0 = 12'h020;
  localparam bit [11:0] REG_LOAD_COUNT = 12'h030;
  localparam bit [11:0] REG_EVAL_CYCLES = 12'h034;
  localparam bit [11:0] REG_JOB_COUNT = 12'h038;
  localparam bit [11:0] REG_BIST_FAIL_LOW = 12'h040;
  localparam bit [11:0] REG_BIST_FAIL_HIGH = 12'h044;

  // Register values and fields
  localparam bit [31:0] ID_VALUE = 32'h5752_4501;
  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_BIST_START = 32'h2;
  localparam bit [31:0] STATUS_JOB_BUSY = 32'h0001;
  localparam bit [31:0] STATUS_BIST_BUSY = 32'h0002;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h0004;
  localparam bit [31:0] STATUS_REQUEST_PENDING = 32'h0008;
  localparam bit [31:0] STATUS_ERR_CONFLICT = 32'h0100;
  localparam bit [31:0] STATUS_ERR_LEVELS = 32'h0200;
  localparam bit [31:0] STATUS_ERR_PROGRAM = 32'h0400;
  localparam bit [31:0] STATUS_LOAD_ERROR = 32'h0800;
  localparam bit [31:0] STATUS_BIST_FAIL = 32'h1000;
  localparam bit [31:0] STATUS_MASK = 32'h1F0F;
  localparam bit [31:0] IRQ_JOB_DONE = 32'h1;
  localparam bit [31:0] IRQ_BIST_DONE = 32'h2;
  localparam bit [31:0] IRQ_MASK = 32'h3;
  localparam bit [31:0] JOB_CONFIG_EVAL_ENABLE = 32'h100;
  localparam bit [31:0] JOB_CONFIG_MASK = 32'h0000_0107;
  localparam bit [31:0] RB_DESC_MASK = 32'h0700_FF7F;

  // Operations
  localparam bit [1:0] OP_NOP = 2'd0;
  localparam bit [1:0] OP_EVAL = 2'd1;
  localparam bit [1:0] OP_RESERVED = 2'd2;
  localparam bit [1:0] OP_END = 2'd3;

  // Load packet kinds
  localparam bit [1:0] KIND_NULL = 2'd0;
  localparam bit [1:0] KIND_PROGRAM = 2'd1;
  localparam bit [1:0] KIND_VECTORS = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // Load unit states
  localparam int LOAD_DROP = 0;
  localparam int LOAD_HEADER = 1;
  localparam int LOAD_DATA = 2;
  localparam int LOAD_SKIP = 3;

  // One 64-bit slot of an instruction word
  typedef struct packed {
    bit [1:0] op;
    bit level_start;
    bit [1:0] res_bank;
    bit [6:0] res_word;
    bit res_half;
    bit res_write;
    bit [4:0] res_slot;
    bit [4:0] opd_d;
    bit [4:0] opd_c;
    bit [4:0] opd_b;
    bit [4:0] opd_a;
    bit [8:0] fetch_part;
    bit [15:0] truth;
  } slot_t;

  // Fetch field of an instruction word
  typedef struct packed {
    bit [1:0] reserved;
    bit high_enable;
    bit low_enable;
    bit [4:0] high_slot;
    bit [4:0] low_slot;
    bit [2:0] tile;
    bit [6:0] word;
    bit [1:0] bank;
    bit valid;
  } fetch_t;

  // Readback descriptor
  typedef struct packed {
    bit [2:0] tile;
    bit [7:0] count;
    bit [6:0] start;
  } descriptor_t;

  // Waveform beat with the halves whose value the model knows
  // Bit 2k+h of known covers half h of home bank k.
  typedef struct packed {
    bit [255:0] data;
    bit [7:0] known;
    bit last;
  } beat_t;

  // Home-bank write of one lane, kept for the fetches of the same level
  typedef struct {
    int bank;
    int word;
    bit half;
    int cycle;
    bit [31:0] value;
    bit known;
  } bank_write_t;

  // Slot and word encoding

  function automatic slot_t nop_slot();
    slot_t s;
    s = '0;
    return s;
  endfunction

  function automatic slot_t end_slot();
    slot_t s;
    s = '0;
    s.op = OP_END;
    return s;
  endfunction

  function automatic slot_t eval_slot(bit [4:0] res_slot, bit [4:0] opd_a, bit [4:0] opd_b, bit [4:0] opd_c,
                                      bit [4:0] opd_d, bit [15:0] truth, bit res_write, bit [1:0] res_bank,
                                      bit [6:0] res_word, bit res_half);
    slot_t s;
    s = '0;
    s.op = OP_EVAL;
    s.res_slot = res_slot;
    s.opd_a = opd_a;
    s.opd_b = opd_b;
    s.opd_c = opd_c;
    s.opd_d = opd_d;
    s.truth = truth;
    s.res_write = res_write;
    s.res_bank = res_bank;
    s.res_word = res_word;
    s.res_half = res_half;
    return s;
  endfunction

  function automatic fetch_t no_fetch();
    fetch_t f;
    f = '0;
    return f;
  endfunction

  function automatic fetch_t fetch_field(bit [2:0] tile, bit [6:0] word, bit [1:0] bank, bit [4:0] low_slot,
                                         bit [4:0] high_slot, bit low_enable, bit high_enable);
    fetch_t f;
    f = '0;
    f.valid = 1'b1;
    f.tile = tile;
    f.word = word;
    f.bank = bank;
    f.low_slot = low_slot;
    f.high_slot = high_slot;
    f.low_enable = low_enable;
    f.high_enable = high_enable;
    return f;
  endfunction

  function automatic bit [255:0] pack_word(slot_t s0, slot_t s1, slot_t s2, slot_t s3, fetch_t f);
    bit [26:0] bits;
    bits = f;
    s0.fetch_part = bits[8:0];
    s1.fetch_part = bits[17:9];
    s2.fetch_part = bits[26:18];
    s3.fetch_part = '0;
    return {s3, s2, s1, s0};
  endfunction

  function automatic slot_t word_slot(bit [255:0] word, int index);
    return word[64*index +: 64];
  endfunction

  function automatic fetch_t word_fetch(bit [255:0] word);
    return {word[128+24:128+16], word[64+24:64+16], word[24:16]};
  endfunction

  function automatic bit [255:0] end_word();
    return pack_word(end_slot(), nop_slot(), nop_slot(), nop_slot(), no_fetch());
  endfunction

  function automatic bit [255:0] load_header(bit [1:0] kind, bit [2:0] tile, bit [7:0] start, bit [8:0] count);
    bit [255:0] header;
    header = '0;
    header[1:0] = kind;
    header[4:2] = tile;
    header[12:5] = start;
    header[21:13] = count;
    return header;
  endfunction

  function automatic bit [31:0] descriptor_register(descriptor_t d);
    bit [31:0] value;
    value = '0;
    value[6:0] = d.start;
    value[15:8] = d.count;
    value[26:24] = d.tile;
    return value;
  endfunction

  function automatic descriptor_t descriptor(int tile, int start, int count);
    descriptor_t d;
    d.tile = tile[2:0];
    d.start = start[6:0];
    d.count = count[7:0];
    return d;
  endfunction

  // Truth-table semantics

  function automatic bit [31:0] truth_eval(bit [15:0] truth, bit [31:0] a, bit [31:0] b, bit [31:0] c,
                                           bit [31:0] d);
    bit [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = truth[{d[j], c[j], b[j], a[j]}];
    end
    return result;
  endfunction

  // Tell whether the table's output can change with operand index (0 a .. 3 d)
  function automatic bit truth_depends(bit [15:0] truth, int index);
    for (int i = 0; i < 16; i++) begin
      if (((i >> index) & 1) == 0) begin
        if (truth[i] != truth[i | (1 << index)]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Repeatable random numbers (xorshift64*)
  class wre_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) void'(next64());
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next64();
      return int'(value[63:32] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [63:0] bits64();
      return next64();
    endfunction

    function bit [255:0] bits256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

  // Outcome of one job
  class wre_job_result;
    bit evaluated;
    bit err_conflict;
    bit err_levels;
    bit err_program;
    int levels;
    int eval_words;
    int fetches;
    int eval_cycles_min;
    int eval_cycles_max;
    beat_t beats[$];
    string violations[$];

    function new();
      evaluated = 1'b0;
      err_conflict = 1'b0;
      err_levels = 1'b0;
      err_program = 1'b0;
      levels = 0;
      eval_words = 0;
      fetches = 0;
      eval_cycles_min = 0;
      eval_cycles_max = 0;
    endfunction
  endclass

  // Engine state as the ports define it
  class wre_model;
    int lanes;
    bit [255:0] imem[TILES][PROGRAM_WORDS];
    bit imem_known[TILES][PROGRAM_WORDS];
    bit [63:0] vmem[BANKS][BANK_WORDS];
    bit [1:0] vknown[BANKS][BANK_WORDS];

    // Load unit
    int load_state;
    bit [1:0] load_kind;
    int load_tile;
    int load_start;
    int load_total;
    int load_index;
    int load_count;
    bit load_error;

    // Job figures
    int job_count;
    bit err_conflict;
    bit err_levels;
    bit err_program;
    bit [39:0] bist_fail;

    // A job in which no word waits may fetch a word of the tile's own home bank that the tile wrote earlier in the
    // level. The fetch then reads the old value up to the cycle in which the write leaves the tile, and the new value
    // from the next cycle on, as the fetch timing defines.
    bit timed_fetches;

    function new(int lanes_in);
      lanes = lanes_in;
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < PROGRAM_WORDS; w++) begin
          imem[t][w] = '0;
          imem_known[t][w] = 1'b0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          vmem[b][w] = '0;
          vknown[b][w] = 2'b00;
        end
      end
      load_state = LOAD_DROP;
      load_kind = KIND_NULL;
      load_tile = 0;
      load_start = 0;
      load_total = 0;
      load_index = 0;
      load_count = 0;
      load_error = 1'b0;
      job_count = 0;
      err_conflict = 1'b0;
      err_levels = 1'b0;
      err_program = 1'b0;
      bist_fail = '0;
      timed_fetches = 1'b0;
    endfunction

    // Reset of the core: the load unit drops through the next ld_last
    // Every beat taken before the reset is written, so only the words of a cut packet that no beat reached are lost.
    function void core_reset();
      if (load_state == LOAD_DATA) begin
        forget_range(load_kind, load_tile, load_start + load_index, load_total - load_index);
      end
      load_state = LOAD_DROP;
      load_count = 0;
      load_error = 1'b0;
      job_count = 0;
      err_conflict = 1'b0;
      err_levels = 1'b0;
      err_program = 1'b0;
    endfunction

    // Forget every vector after a reset that cut an evaluation
    function void job_cut();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          vknown[b][w] = 2'b00;
        end
      end
    endfunction

    // Forget every memory after BIST
    function void bist_run();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < PROGRAM_WORDS; w++) begin
          imem_known[t][w] = 1'b0;
        end
      end
      job_cut();
      bist_fail = '0;
    endfunction

    function void forget_range(bit [1:0] kind, int tile, int start, int total);
      for (int i = 0; i < total; i++) begin
        if (kind == KIND_PROGRAM && start + i < PROGRAM_WORDS) begin
          imem_known[tile][start + i] = 1'b0;
        end
        if (kind == KIND_VECTORS && start + i < BANK_WORDS) begin
          for (int k = 0; k < HOME_BANKS; k++) begin
            vknown[HOME_BANKS * tile + k][start + i] = 2'b00;
          end
        end
      end
    endfunction

    // Set memories directly (bench set-up of known contents)
    function void set_vector_word(int tile, int word, bit [255:0] data);
      for (int k = 0; k < HOME_BANKS; k++) begin
        vmem[HOME_BANKS * tile + k][word] = data[64*k +: 64];
        vknown[HOME_BANKS * tile + k][word] = 2'b11;
      end
    endfunction

    // One beat taken on the load stream
    function void load_beat(bit [255:0] data, bit last);
      int limit;
      case (load_state)
        LOAD_DROP, LOAD_SKIP: begin
          if (last) begin
            load_state = LOAD_HEADER;
          end
        end
        LOAD_HEADER: begin
          load_kind = data[1:0];
          load_tile = int'(data[4:2]);
          load_start = int'(data[12:5]);
          load_total = int'(data[21:13]);
          load_index = 0;
          limit = (load_kind == KIND_PROGRAM) ? PROGRAM_WORDS : BANK_WORDS;
          if (load_kind == KIND_NULL) begin
            if (!last) begin
              load_state = LOAD_SKIP;
            end
          end else if (load_kind == KIND_RESERVED || load_total == 0 || load_start + load_total > limit) begin
            load_error = 1'b1;
            if (!last) begin
              load_state = LOAD_SKIP;
            end
          end else if (last) begin
            load_error = 1'b1;
          end else begin
            load_state = LOAD_DATA;
          end
        end
        LOAD_DATA: begin
          if (load_kind == KIND_PROGRAM) begin
            imem[load_tile][load_start + load_index] = data;
            imem_known[load_tile][load_start + load_index] = 1'b1;
          end else begin
            set_vector_word(load_tile, load_start + load_index, data);
          end
          load_index++;
          if (load_index == load_total) begin
            if (last) begin
              load_count++;
              load_state = LOAD_HEADER;
            end else begin
              load_error = 1'b1;
              load_state = LOAD_SKIP;
            end
          end else if (last) begin
            load_error = 1'b1;
            load_state = LOAD_HEADER;
          end
        end
        default: begin
          load_state = LOAD_DROP;
        end
      endcase
    endfunction

    // Beats of one readback descriptor list
    function void readback(int rb_count, descriptor_t [DESCRIPTORS-1:0] desc, wre_job_result r);
      beat_t beat;
      int bank;
      int word;
      for (int i = 0; i < rb_count && i < DESCRIPTORS; i++) begin
        for (int j = 0; j < int'(desc[i].count); j++) begin
          word = (int'(desc[i].start) + j) % BANK_WORDS;
          beat = '0;
          for (int k = 0; k < HOME_BANKS; k++) begin
            bank = HOME_BANKS * int'(desc[i].tile) + k;
            beat.data[64*k +: 64] = vmem[bank][word];
            beat.known[2*k +: 2] = vknown[bank][word];
          end
          r.beats.push_back(beat);
        end
      end
      if (r.beats.size() > 0) begin
        r.beats[r.beats.size() - 1].last = 1'b1;
      end
    endfunction

    // One job: evaluation, then readback
    function wre_job_result run_job(bit eval_enable, int rb_count, descriptor_t [DESCRIPTORS-1:0] desc);
      wre_job_result r;
      r = new();
      err_conflict = 1'b0;
      err_levels = 1'b0;
      err_program = 1'b0;
      if (rb_count > DESCRIPTORS) begin
        r.violations.push_back($sformatf("RB_COUNT %0d is over %0d", rb_count, DESCRIPTORS));
      end
      if (eval_enable) begin
        evaluate(r);
        err_conflict = r.err_conflict;
        err_levels = r.err_levels;
        err_program = r.err_program;
      end
      readback(rb_count, desc, r);
      job_count++;
      return r;
    endfunction

    // Evaluation phase, level by level
    function void evaluate(wre_job_result r);
      int starts[TILES][$];
      int stop_word[TILES];
      bit runs_off[TILES];
      int levels_min;
      int levels_max;
      bit [31:0] window[TILES][SLOTS];
      bit window_known[TILES][SLOTS];
      bit [63:0] snapshot[BANKS][BANK_WORDS];
      bit [1:0] snapshot_known[BANKS][BANK_WORDS];
      bit [1:0] written[BANKS][BANK_WORDS];
      bit [1:0] fetched[BANKS][BANK_WORDS];
      int steps;
      int level_base;
      int first_eval;
      int last_eval;
      slot_t s0;

      r.evaluated = 1'b1;
      steps = (4 + lanes - 1) / lanes;

      // Find level starts and ends
      for (int t = 0; t < TILES; t++) begin
        starts[t].delete();
        stop_word[t] = PROGRAM_WORDS;
        for (int w = 0; w < PROGRAM_WORDS; w++) begin
          if (!imem_known[t][w]) begin
            r.violations.push_back($sformatf("tile %0d word %0d was never loaded", t, w));
          end
          s0 = word_slot(imem[t][w], 0);
          if (s0.op == OP_END) begin
            stop_word[t] = w;
            break;
          end
          if (s0.level_start) begin
            starts[t].push_back(w);
          end else if (w == 0) begin
            r.violations.push_back($sformatf("tile %0d word 0 is no level start", t));
          end
        end
        runs_off[t] = (stop_word[t] == PROGRAM_WORDS);
        for (int x = 0; x < SLOTS; x++) begin
          window[t][x] = '0;
          window_known[t][x] = 1'b0;
        end
      end
      levels_min = starts[0].size();
      levels_max = starts[0].size();
      for (int t = 1; t < TILES; t++) begin
        if (starts[t].size() < levels_min) levels_min = starts[t].size();
        if (starts[t].size() > levels_max) levels_max = starts[t].size();
      end
      r.levels = levels_min;
      r.err_levels = (levels_min != levels_max);
      for (int t = 0; t < TILES; t++) begin
        if (runs_off[t] && starts[t].size() == levels_min) begin
          r.err_program = 1'b1;
        end
      end

      // Run the levels that every tile reaches
      level_base = 0;
      first_eval = -1;
      last_eval = -1;
      for (int level = 0; level < levels_min; level++) begin
        int longest;
        snapshot = vmem;
        snapshot_known = vknown;
        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < BANK_WORDS; w++) begin
            written[b][w] = 2'b00;
            fetched[b][w] = 2'b00;
          end
        end
        longest = 0;
        for (int t = 0; t < TILES; t++) begin
          int first_word;
          int end_word;
          int last_eval_word[SLOTS];
          int last_fetch_word[SLOTS];
          bit pending;
          fetch_t pending_fetch;
          bit [63:0] pending_data;
          bit [1:0] pending_known;
          bank_write_t history[$];

          first_word = starts[t][level];
          end_word = (level + 1 < starts[t].size()) ? starts[t][level + 1] : stop_word[t];
          if (end_word - first_word > longest) begin
            longest = end_word - first_word;
          end
          for (int x = 0; x < SLOTS; x++) begin
            last_eval_word[x] = -1000;
            last_fetch_word[x] = -1000;
          end
          pending = 1'b0;
          pending_fetch = '0;
          pending_data = '0;
          pending_known = 2'b00;

          for (int k = 0; k < end_word - first_word; k++) begin
            bit [255:0] word;
            slot_t s[4];
            fetch_t f;
            bit is_eval[4];
            bit [31:0] value[4];
            bit value_known[4];
            bit [31:0] slot_written;

            word = imem[t][first_word + k];
            f = word_fetch(word);
            slot_written = '0;
            for (int i = 0; i < 4; i++) begin
              s[i] = word_slot(word, i);
              is_eval[i] = (s[i].op == OP_EVAL);
              if (is_eval[i]) begin
                slot_written[s[i].res_slot] = 1'b1;
              end
            end
            if (f.valid) begin
              if (f.low_enable) slot_written[f.low_slot] = 1'b1;
              if (f.high_enable) slot_written[f.high_slot] = 1'b1;
              if (f.reserved != 0) begin
                r.violations.push_back($sformatf("tile %0d word %0d sets reserved fetch bits", t, first_word + k));
              end
            end

            // Read operands and evaluate
            for (int i = 0; i < 4; i++) begin
              bit [4:0] operand[4];
              bit [31:0] operand_value[4];
              if (!is_eval[i]) begin
                value[i] = '0;
                value_known[i] = 1'b0;
                continue;
              end
              operand[0] = s[i].opd_a;
              operand[1] = s[i].opd_b;
              operand[2] = s[i].opd_c;
              operand[3] = s[i].opd_d;
              value_known[i] = 1'b1;
              for (int o = 0; o < 4; o++) begin
                operand_value[o] = window[t][operand[o]];
                if (truth_depends(s[i].truth, o)) begin
                  if (!window_known[t][operand[o]]) begin
                    value_known[i] = 1'b0;
                  end
                  if (k < last_eval_word[operand[o]] + RESULT_DISTANCE ||
                      k < last_fetch_word[operand[o]] + FETCH_DISTANCE ||
                      slot_written[operand[o]]) begin
                    r.violations.push_back($sformatf("tile %0d word %0d slot %0d reads window slot %0d too early",
                                                     t, first_word + k, i, operand[o]));
                  end
                end
              end
              value[i] = truth_eval(s[i].truth, operand_value[0], operand_value[1], operand_value[2],
                                    operand_value[3]);
              if (first_eval < 0) begin
                first_eval = level_base + k * steps + i / lanes;
              end
              if (level_base + k * steps + i / lanes > last_eval) begin
                last_eval = level_base + k * steps + i / lanes;
              end
            end

            // Write the window, higher lane last
            for (int i = 0; i < 4; i++) begin
              if (!is_eval[i]) continue;
              for (int j = 0; j < i; j++) begin
                if (is_eval[j] && s[j].res_slot == s[i].res_slot && j / lanes == i / lanes) begin
                  r.err_conflict = 1'b1;
                end
              end
              window[t][s[i].res_slot] = value[i];
              window_known[t][s[i].res_slot] = value_known[i];
              last_eval_word[s[i].res_slot] = k;
            end

            // Land the previous word's fetch, which wins over this word's lanes
            if (pending) begin
              land_fetch(r, t, pending_fetch, pending_data, pending_known, window, window_known, is_eval, s);
              pending = 1'b0;
            end

            // Write the home banks, higher lane wins within one cycle
            for (int i = 0; i < 4; i++) begin
              bit beaten;
              int bank;
              if (!is_eval[i] || !s[i].res_write) continue;
              beaten = 1'b0;
              for (int j = 0; j < 4; j++) begin
                if (j != i && is_eval[j] && s[j].res_write && s[j].res_bank == s[i].res_bank &&
                    j / lanes == i / lanes) begin
                  r.err_conflict = 1'b1;
                  if (j > i) beaten = 1'b1;
                end
              end
              if (beaten) continue;
              bank = HOME_BANKS * t + int'(s[i].res_bank);
              history.push_back('{bank: bank, word: int'(s[i].res_word), half: s[i].res_half,
                                  cycle: k * steps + i / lanes, value: value[i], known: value_known[i]});
              if (s[i].res_half) begin
                vmem[bank][s[i].res_word][63:32] = value[i];
                vknown[bank][s[i].res_word][1] = value_known[i];
                written[bank][s[i].res_word][1] = 1'b1;
              end else begin
                vmem[bank][s[i].res_word][31:0] = value[i];
                vknown[bank][s[i].res_word][0] = value_known[i];
                written[bank][s[i].res_word][0] = 1'b1;
              end
            end

            // Read this word's fetch from the bank state at the level start
            if (f.valid) begin
              int bank;
              bank = HOME_BANKS * int'(f.tile) + int'(f.bank);
              pending = 1'b1;
              pending_fetch = f;
              pending_data = snapshot[bank][f.word];
              pending_known = snapshot_known[bank][f.word];
              if (timed_fetches && int'(f.tile) == t) begin
                foreach (history[n]) begin
                  if (history[n].bank == bank && history[n].word == int'(f.word) &&
                      history[n].cycle + BANK_WRITE_CYCLES <= k * steps) begin
                    pending_data[32*history[n].half +: 32] = history[n].value;
                    pending_known[history[n].half] = history[n].known;
                  end
                end
              end else begin
                fetched[bank][f.word] = fetched[bank][f.word] | {f.high_enable, f.low_enable};
              end
              if (f.low_enable) last_fetch_word[f.low_slot] = k;
              if (f.high_enable) last_fetch_word[f.high_slot] = k;
              r.fetches++;
            end
            r.eval_words++;
          end
          if (pending) begin
            bit no_eval[4];
            slot_t no_slot[4];
            for (int i = 0; i < 4; i++) begin
              no_eval[i] = 1'b0;
              no_slot[i] = '0;
            end
            land_fetch(r, t, pending_fetch, pending_data, pending_known, window, window_known, no_eval, no_slot);
          end
        end

        // A level reads no vector that it writes
        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < BANK_WORDS; w++) begin
            if ((written[b][w] & fetched[b][w]) != 0) begin
              r.violations.push_back($sformatf("level %0d fetches bank %0d word %0d that it writes", level, b, w));
            end
          end
        end
        level_base = level_base + (longest - 1) * steps + BARRIER_GAP;
      end

      // Issue span of the EVAL slots
      if (first_eval < 0) begin
        r.eval_cycles_min = 0;
      end else begin
        r.eval_cycles_min = last_eval - first_eval + 1;
      end
      r.eval_cycles_max = r.eval_cycles_min + 64 * levels_min + 8 * r.fetches + 16;
    endfunction

    // Write a fetched word into the window; a lane of the next word that hits the same slot loses
    function void land_fetch(wre_job_result r, int t, fetch_t f, bit [63:0] data, bit [1:0] known,
                             ref bit [31:0] window[TILES][SLOTS], ref bit window_known[TILES][SLOTS],
                             input bit is_eval[4], input slot_t s[4]);
      for (int h = 0; h < 2; h++) begin
        bit enable;
        bit [4:0] slot;
        enable = (h == 0) ? f.low_enable : f.high_enable;
        slot = (h == 0) ? f.low_slot : f.high_slot;
        if (!enable) continue;
        if (lanes == 4) begin
          for (int i = 0; i < 4; i++) begin
            if (is_eval[i] && s[i].res_slot == slot) begin
              r.err_conflict = 1'b1;
            end
          end
        end
        window[t][slot] = data[32*h +: 32];
        window_known[t][slot] = known[h];
      end
      if (f.low_enable && f.high_enable && f.low_slot == f.high_slot) begin
        r.err_conflict = 1'b1;
      end
    endfunction
  endclass

  // Program generator: programs that keep the program rules
  class wre_program_gen;
    int lanes;
    wre_random rng;
    bit [255:0] words[TILES][$];
    bit [1:0] available[BANKS][BANK_WORDS];
    int recent[$];

    // Window bookkeeping of the tile being built
    int last_eval_word[SLOTS];
    int last_fetch_word[SLOTS];
    bit slot_known[SLOTS];
    int slot_stamp[SLOTS];
    int stamp;

    // Forced fetch conflicts and features of the last build
    int conflict_percent;
    int fetch_percent;
    int write_percent;
    int full_percent;
    bit oddities;

    function new(int lanes_in, wre_random rng_in);
      lanes = lanes_in;
      rng = rng_in;
      conflict_percent = 30;
      fetch_percent = 60;
      write_percent = 70;
      full_percent = 70;
      oddities = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        words[t].delete();
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          available[b][w] = 2'b00;
        end
      end
      window_clear();
    endfunction

    function void window_clear();
      for (int x = 0; x < SLOTS; x++) begin
        last_eval_word[x] = -1000;
        last_fetch_word[x] = -1000;
        slot_known[x] = 1'b0;
        slot_stamp[x] = 0;
      end
      stamp = 0;
    endfunction

    function void new_level();
      for (int x = 0; x < SLOTS; x++) begin
        last_eval_word[x] = -1000;
        last_fetch_word[x] = -1000;
      end
    endfunction

    // Take the vector contents that the bench has loaded
    function void take_known(wre_model m);
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < BANK_WORDS; w++) begin
          available[b][w] = m.vknown[b][w];
        end
      end
    endfunction

    // Pick the least recently written slot outside a mask
    function int oldest_slot(bit [31:0] exclude);
      int best;
      best = -1;
      for (int x = 0; x < SLOTS; x++) begin
        if (exclude[x]) continue;
        if (best < 0 || slot_stamp[x] < slot_stamp[best] ||
            (slot_stamp[x] == slot_stamp[best] && rng.chance(50))) begin
          best = x;
        end
      end
      return best;
    endfunction

    function bit readable(int x, int k, bit [31:0] written_here);
      return slot_known[x] && !written_here[x] && k >= last_eval_word[x] + RESULT_DISTANCE &&
             k >= last_fetch_word[x] + FETCH_DISTANCE;
    endfunction

    // Build an EVAL slot whose operands are readable, preferring the newest values
    function slot_t make_eval(int k, bit [31:0] written_here, bit [4:0] res_slot, bit res_write,
                              bit [1:0] res_bank, bit [6:0] res_word, bit res_half);
      int candidates[$];
      int fresh[$];
      int operand[4];
      bit [15:0] truth;
      for (int x = 0; x < SLOTS; x++) begin
        if (readable(x, k, written_here)) begin
          candidates.push_back(x);
          if (k == last_eval_word[x] + RESULT_DISTANCE || k == last_fetch_word[x] + FETCH_DISTANCE) begin
            fresh.push_back(x);
          end
        end
      end
      if (candidates.size() == 0) begin
        truth = rng.chance(50) ? 16'h0000 : 16'hFFFF;
        for (int o = 0; o < 4; o++) begin
          operand[o] = rng.below(SLOTS);
        end
      end else begin
        truth = rng.bits64();
        for (int o = 0; o < 4; o++) begin
          operand[o] = candidates[rng.below(candidates.size())];
        end
        if (fresh.size() > 0) begin
          operand[rng.below(4)] = fresh[rng.below(fresh.size())];
        end
      end
      return eval_slot(res_slot, operand[0], operand[1], operand[2], operand[3], truth, res_write, res_bank,
                       res_word, res_half);
    endfunction

    // Note the writes of word k in the window bookkeeping
    function void note_word(int k, slot_t s[4], fetch_t f, bit [1:0] fetch_known);
      stamp++;
      for (int i = 0; i < 4; i++) begin
        if (s[i].op == OP_EVAL) begin
          last_eval_word[s[i].res_slot] = k;
          slot_known[s[i].res_slot] = 1'b1;
          slot_stamp[s[i].res_slot] = stamp;
        end
      end
      if (f.valid) begin
        if (f.low_enable) begin
          last_fetch_word[f.low_slot] = k;
          slot_known[f.low_slot] = fetch_known[0];
          slot_stamp[f.low_slot] = stamp;
        end
        if (f.high_enable) begin
          last_fetch_word[f.high_slot] = k;
          slot_known[f.high_slot] = fetch_known[1];
          slot_stamp[f.high_slot] = stamp;
        end
      end
    endfunction

    // An ignored slot: NOP, reserved or a stray END, with other fields random
    function slot_t idle_slot(int index);
      slot_t s;
      if (!oddities) begin
        return nop_slot();
      end
      s = rng.bits64();
      s.fetch_part = '0;
      if (index == 0) begin
        s.op = rng.chance(80) ? OP_NOP : OP_RESERVED;
        s.level_start = 1'b0;
      end else begin
        case (rng.below(3))
          0: s.op = OP_NOP;
          1: s.op = OP_RESERVED;
          default: s.op = OP_END;
        endcase
      end
      return s;
    endfunction

    // Sustained workload: one level of 512 EVALs a tile, fetching each input word of the next tile once
    function void workload();
      for (int t = 0; t < TILES; t++) begin
        int source;
        bit [31:0] previous_fetch;
        int order[HOME_BANKS][WORKLOAD_INPUT_WORDS];
        words[t].delete();
        window_clear();
        source = (t + 1) % TILES;
        previous_fetch = '0;

        // Shuffle the input words of each bank
        for (int b = 0; b < HOME_BANKS; b++) begin
          for (int w = 0; w < WORKLOAD_INPUT_WORDS; w++) begin
            order[b][w] = w;
          end
          for (int w = WORKLOAD_INPUT_WORDS - 1; w > 0; w--) begin
            int other;
            int held;
            other = rng.below(w + 1);
            held = order[b][w];
            order[b][w] = order[b][other];
            order[b][other] = held;
          end
        end

        for (int k = 0; k < 128; k++) begin
          slot_t s[4];
          fetch_t f;
          bit [31:0] written_here;
          bit [31:0] exclude;
          int low_slot;
          int high_slot;
          written_here = '0;
          f = no_fetch();
          if (k < HOME_BANKS * WORKLOAD_INPUT_WORDS) begin
            low_slot = oldest_slot(previous_fetch);
            high_slot = oldest_slot(previous_fetch | (32'h1 << low_slot));
            f = fetch_field(source, order[k % 4][k / 4], k % 4, low_slot, high_slot, 1'b1, 1'b1);
            written_here[low_slot] = 1'b1;
            written_here[high_slot] = 1'b1;
          end
          exclude = written_here | previous_fetch;
          for (int i = 0; i < 4; i++) begin
            int slot;
            slot = oldest_slot(exclude);
            exclude[slot] = 1'b1;
            written_here[slot] = 1'b1;
            s[i] = eval_slot(slot, 0, 0, 0, 0, 0, 1'b1, i, 64 + k / 2, k % 2);
          end
          for (int i = 0; i < 4; i++) begin
            s[i] = make_eval(k, written_here, s[i].res_slot, 1'b1, i, 64 + k / 2, k % 2);
          end
          s[0].level_start = (k == 0);
          words[t].push_back(pack_word(s[0], s[1], s[2], s[3], f));
          note_word(k, s, f, 2'b11);
          previous_fetch = '0;
          if (f.valid) begin
            previous_fetch[f.low_slot] = 1'b1;
            previous_fetch[f.high_slot] = 1'b1;
          end
        end
        words[t].push_back(end_word());
      end
    endfunction

    // Random levels; sizes[t] lists the words of each level of tile t (0 for an empty level)
    function void build(int sizes[TILES][$]);
      int levels;
      levels = 0;
      recent.delete();
      for (int t = 0; t < TILES; t++) begin
        words[t].delete();
        if (sizes[t].size() > levels) levels = sizes[t].size();
      end
      for (int t = 0; t < TILES; t++) begin
        window_clear();
        tile_state_save(t);
      end
      for (int level = 0; level < levels; level++) begin
        bit [1:0] fetched[BANKS][BANK_WORDS];
        bit has_fetch[TILES][256];
        fetch_t plan[TILES][256];
        int hot_bank[256];
        bit [1:0] written_next[BANKS][BANK_WORDS];

        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < BANK_WORDS; w++) begin
            fetched[b][w] = 2'b00;
            written_next[b][w] = 2'b00;
          end
        end
        for (int k = 0; k < 256; k++) begin
          hot_bank[k] = rng.below(BANKS);
        end

        // Plan every tile's fetches of the level
        for (int t = 0; t < TILES; t++) begin
          int level_words;
          level_words = (level < sizes[t].size()) ? sizes[t][level] : 0;
          for (int k = 0; k < 256; k++) begin
            has_fetch[t][k] = 1'b0;
            plan[t][k] = no_fetch();
            if (k < level_words && rng.chance(fetch_percent)) begin
              for (int attempt = 0; attempt < 12; attempt++) begin
                int bank;
                int word;
                bank = (rng.chance(conflict_percent) && attempt < 4) ? hot_bank[k] : rng.below(BANKS);
                word = rng.below(BANK_WORDS);
                if (recent.size() > 0 && rng.chance(40)) begin
                  int pick;
                  pick = recent[rng.below(recent.size())];
                  bank = pick / BANK_WORDS;
                  word = pick % BANK_WORDS;
                end
                if (available[bank][word] != 2'b00) begin
                  bit low;
                  bit high;
                  low = available[bank][word][0];
                  high = available[bank][word][1];
                  if (low && high && rng.chance(20)) begin
                    if (rng.chance(50)) low = 1'b0;
                    else high = 1'b0;
                  end
                  plan[t][k] = fetch_field(bank / HOME_BANKS, word, bank % HOME_BANKS, 0, 0, low, high);
                  has_fetch[t][k] = 1'b1;
                  fetched[bank][word] = fetched[bank][word] | {high, low};
                  break;
                end
              end
            end
          end
        end

        // Build every tile's words of the level
        for (int t = 0; t < TILES; t++) begin
          int level_words;
          bit [31:0] previous_fetch;
          tile_state_load(t);
          new_level();
          level_words = (level < sizes[t].size()) ? sizes[t][level] : -1;
          if (level_words < 0) begin
            tile_state_save(t);
            continue;
          end
          if (level_words == 0) begin
            slot_t s0;
            s0 = idle_slot(0);
            s0.op = OP_NOP;
            s0.level_start = 1'b1;
            words[t].push_back(pack_word(s0, idle_slot(1), idle_slot(2), idle_slot(3), no_fetch()));
            tile_state_save(t);
            continue;
          end
          previous_fetch = '0;
          for (int k = 0; k < level_words; k++) begin
            slot_t s[4];
            fetch_t f;
            bit [31:0] written_here;
            bit [31:0] exclude;
            bit [3:0] banks_used;
            bit [1:0] fetch_known;
            int evals;
            written_here = '0;
            f = plan[t][k];
            fetch_known = 2'b00;
            if (has_fetch[t][k]) begin
              int bank;
              bank = HOME_BANKS * int'(f.tile) + int'(f.bank);
              fetch_known = available[bank][f.word];
              f.low_slot = oldest_slot(previous_fetch);
              f.high_slot = oldest_slot(previous_fetch | (32'h1 << f.low_slot));
              if (f.low_enable) written_here[f.low_slot] = 1'b1;
              if (f.high_enable) written_here[f.high_slot] = 1'b1;
              if (oddities && !f.low_enable) f.low_slot = rng.below(SLOTS);
              if (oddities && !f.high_enable) f.high_slot = rng.below(SLOTS);
            end
            exclude = written_here | previous_fetch;
            evals = rng.chance(full_percent) ? 4 : rng.below(5);
            banks_used = '0;
            for (int i = 0; i < 4; i++) begin
              s[i] = idle_slot(i);
            end
            for (int n = 0; n < evals; n++) begin
              int lane;
              int slot;
              bit res_write;
              int res_bank;
              int res_word;
              int res_half;
              lane = n;
              if (evals < 4) lane = rng.below(4);
              if (s[lane].op == OP_EVAL) continue;
              slot = oldest_slot(exclude);
              exclude[slot] = 1'b1;
              written_here[slot] = 1'b1;
              res_write = 1'b0;
              res_bank = 0;
              res_word = 0;
              res_half = 0;
              if (rng.chance(write_percent)) begin
                for (int attempt = 0; attempt < 8; attempt++) begin
                  res_bank = rng.below(HOME_BANKS);
                  res_word = rng.below(BANK_WORDS);
                  res_half = rng.below(2);
                  if (!banks_used[res_bank] && fetched[HOME_BANKS * t + res_bank][res_word] == 2'b00) begin
                    res_write = 1'b1;
                    banks_used[res_bank] = 1'b1;
                    break;
                  end
                end
              end
              s[lane] = eval_slot(slot, 0, 0, 0, 0, 0, res_write, res_bank, res_word, res_half);
            end
            for (int i = 0; i < 4; i++) begin
              if (s[i].op == OP_EVAL) begin
                s[i] = make_eval(k, written_here, s[i].res_slot, s[i].res_write, s[i].res_bank,
                                 s[i].res_word, s[i].res_half);
                if (oddities && i > 0) s[i].level_start = rng.chance(30);
                if (s[i].res_write) begin
                  written_next[HOME_BANKS * t + s[i].res_bank][s[i].res_word][s[i].res_half] = 1'b1;
                end
              end
            end
            s[0].level_start = (k == 0);
            words[t].push_back(pack_word(s[0], s[1], s[2], s[3], f));
            note_word(k, s, f, fetch_known);
            previous_fetch = '0;
            if (f.valid && f.low_enable) previous_fetch[f.low_slot] = 1'b1;
            if (f.valid && f.high_enable) previous_fetch[f.high_slot] = 1'b1;
          end
          tile_state_save(t);
        end

        // Results of the level are readable from the next level on
        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < BANK_WORDS; w++) begin
            available[b][w] = available[b][w] | written_next[b][w];
            if (written_next[b][w] != 2'b00) recent.push_back(b * BANK_WORDS + w);
          end
        end
      end
      for (int t = 0; t < TILES; t++) begin
        words[t].push_back(end_word());
      end
    endfunction

    // Random sizes for a multi-level program
    function void random_program(int levels, int max_words, int empty_percent);
      int sizes[TILES][$];
      for (int t = 0; t < TILES; t++) begin
        sizes[t].delete();
        for (int level = 0; level < levels; level++) begin
          sizes[t].push_back(rng.chance(empty_percent) ? 0 : rng.range(1, max_words));
        end
      end
      build(sizes);
    endfunction

    // Saved window state of each tile between levels
    int saved_last_eval[TILES][SLOTS];
    int saved_last_fetch[TILES][SLOTS];
    bit saved_known[TILES][SLOTS];
    int saved_stamp[TILES][SLOTS];
    int saved_counter[TILES];

    function void tile_state_save(int t);
      for (int x = 0; x < SLOTS; x++) begin
        saved_last_eval[t][x] = last_eval_word[x];
        saved_last_fetch[t][x] = last_fetch_word[x];
        saved_known[t][x] = slot_known[x];
        saved_stamp[t][x] = slot_stamp[x];
      end
      saved_counter[t] = stamp;
    endfunction

    function void tile_state_load(int t);
      for (int x = 0; x < SLOTS; x++) begin
        last_eval_word[x] = saved_last_eval[t][x];
        last_fetch_word[x] = saved_last_fetch[t][x];
        slot_known[x] = saved_known[t][x];
        slot_stamp[x] = saved_stamp[t][x];
      end
      stamp = saved_counter[t];
    endfunction
  endclass

endpackage

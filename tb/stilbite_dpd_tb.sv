// Stilbite-DPD top-level testbench
`timescale 1ns / 1ps

module stilbite_dpd_tb;

  // Vector layout of model/gen_top_cases.py
  localparam int PATHS = 8;
  localparam int PERIOD_A = 160;
  localparam int PERIOD_B = 80;
  localparam int BURST_A = 1840;
  localparam int BURST_B = 920;
  localparam int BURST_EXPECT_A = 1848;
  localparam int BURST_EXPECT_B = 924;
  localparam int REF_PATH = 6;
  localparam int DELAY_A = 60;
  localparam int DELAY_B = 27;
  localparam int DELAY_C = 33;
  localparam int LOOP_PATH = 5;
  localparam int LOOP_DELAY = 3;
  localparam int PAIRING_HEAD = 48;
  localparam int PAIRING_TAIL = 16;
  localparam int PAIRING_SAMPLES = PAIRING_HEAD + PAIRING_TAIL;
  localparam int PHASE_SYNCS = 6;
  localparam int ENTRIES = 44;
  localparam int INPUT_WORDS = PATHS * (PERIOD_A + 2 * PERIOD_B);
  localparam int EXPECT_WORDS = 2 * INPUT_WORDS;
  localparam int BURST_WORDS = BURST_A + 2 * BURST_B + 2 * (BURST_EXPECT_A + 2 * BURST_EXPECT_B);
  localparam int GRAM_WORDS = 3 * 2 * ENTRIES * 2;
  localparam int COEF_WORDS = 6 * PATHS * 3 * 8;

  // Stream kinds and coefficient sets
  localparam int DENSE = 0;
  localparam int BUBBLY = 1;
  localparam int BURST = 2;
  localparam int SET_BASE = 0;
  localparam int SET_BAND_A = 1;
  localparam int SET_ALL = 2;
  localparam int SET_SAT = 3;
  localparam int SET_EXTREME = 4;
  localparam int SET_ONE_WORD = 5;
  localparam int CORNER_PATH = 7;
  localparam int SAT_PATH = 6;

  // Timing
  localparam int LATENCY = 40;
  localparam int RING = 64;
  localparam int FB_RING = 256;
  localparam real PCLK_HALF = 5.0;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int PCLK_SIDE_WAITS = 1;
  localparam int FOREVER = 32'h3fffffff;
  localparam int GRAM_OVERHEAD_LIMIT = 64;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_OUT_ENABLE = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SAT = 16'h000C;
  localparam logic [15:0] REG_SLIP = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] REG_COEF_ADDR = 16'h0020;
  localparam logic [15:0] REG_COEF_PATHS = 16'h0024;
  localparam logic [15:0] REG_COEF_DATA = 16'h0028;
  localparam logic [15:0] REG_COEF_COMMIT = 16'h002C;
  localparam logic [15:0] REG_REF_SELECT = 16'h0030;
  localparam logic [15:0] REG_FB_OFFSET_A = 16'h0034;
  localparam logic [15:0] REG_FB_OFFSET_B = 16'h0038;
  localparam logic [15:0] REG_FB_OFFSET_C = 16'h003C;
  localparam logic [15:0] REG_CAPTURE_START = 16'h0040;
  localparam logic [15:0] REG_GRAM_START = 16'h0044;
  localparam logic [15:0] REG_GRAM_CYCLES = 16'h0048;
  localparam logic [15:0] GRAM_WINDOW = 16'h4000;
  localparam logic [15:0] CAPTURE_WINDOW = 16'h8000;

  // DUT ports
  logic clk_f = 1'b0;
  logic pclk = 1'b0;
  logic sync = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [255:0] cfr_a_tdata = '0;
  logic [255:0] cfr_b_tdata = '0;
  logic [255:0] cfr_c_tdata = '0;
  logic [7:0] cfr_a_tvalid = '0;
  logic [7:0] cfr_b_tvalid = '0;
  logic [7:0] cfr_c_tvalid = '0;
  wire [7:0] cfr_a_tready;
  wire [7:0] cfr_b_tready;
  wire [7:0] cfr_c_tready;
  wire [255:0] uc_a_tdata;
  wire [255:0] uc_b_tdata;
  wire [255:0] uc_c_tdata;
  wire [7:0] uc_a_tvalid;
  wire [7:0] uc_b_tvalid;
  wire [7:0] uc_c_tvalid;
  logic [31:0] fb_a_tdata = '0;
  logic [31:0] fb_b_tdata = '0;
  logic [31:0] fb_c_tdata = '0;
  logic fb_a_tvalid = 1'b0;
  logic fb_b_tvalid = 1'b0;
  logic fb_c_tvalid = 1'b0;
  wire fb_a_tready;
  wire fb_b_tready;
  wire fb_c_tready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  stilbite_dpd dut (
    .cfr_a_tdata(cfr_a_tdata),
    .cfr_a_tvalid(cfr_a_tvalid),
    .cfr_a_tready(cfr_a_tready),
    .cfr_b_tdata(cfr_b_tdata),
    .cfr_b_tvalid(cfr_b_tvalid),
    .cfr_b_tready(cfr_b_tready),
    .cfr_c_tdata(cfr_c_tdata),
    .cfr_c_tvalid(cfr_c_tvalid),
    .cfr_c_tready(cfr_c_tready),
    .uc_a_tdata(uc_a_tdata),
    .uc_a_tvalid(uc_a_tvalid),
    .uc_b_tdata(uc_b_tdata),
    .uc_b_tvalid(uc_b_tvalid),
    .uc_c_tdata(uc_c_tdata),
    .uc_c_tvalid(uc_c_tvalid),
    .fb_a_tdata(fb_a_tdata),
    .fb_a_tvalid(fb_a_tvalid),
    .fb_a_tready(fb_a_tready),
    .fb_b_tdata(fb_b_tdata),
    .fb_b_tvalid(fb_b_tvalid),
    .fb_b_tready(fb_b_tready),
    .fb_c_tdata(fb_c_tdata),
    .fb_c_tvalid(fb_c_tvalid),
    .fb_c_tready(fb_c_tready),
    .clk_f(clk_f),
    .sync(sync),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq)
  );

  // Keep loop bounds in variables, because Verilator unrolls constant loops and the lane code would grow 24 times
  int path_count = PATHS;
  int band_count = 3;
  int ring_count = RING;
  int fb_ring_count = FB_RING;
  int word_count = 8;
  int slip_count = 9;
  int set_count = 6;
  int side_count = 2;
  int commit_rounds = 6;
  int reset_rounds = 4;
  int cut_rounds = 3;

  // Run control and reporting
  string test_name = "";
  int errors = 0;
  real period_ns = 0.813802;
  real watchdog_us = 60.0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL too many errors in %s", test_name);
      $finish;
    end
  endfunction

  string current_test = "";

  task automatic note(input string message);
    $display("[%0t] %s: %s", $realtime, current_test == "" ? test_name : current_test, message);
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.2;
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  initial begin
    #3.1;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk_f) cycle <= cycle + 1;

  // Tests of this run, from +test=NAME or +test=NAME+NAME...
  string tests [$];

  function automatic void split_tests();
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_of(input string name);
    if (name == "capture") return $test$plusargs("gram_end=full") ? 2200.0 : 500.0;
    if (name == "run_back_to_back") return 400.0;
    if (name == "run_abort" || name == "run_end") return 300.0;
    if (name == "gram_phase") return 600.0;
    if (name == "loop_pairing") return 200.0;
    return 60.0;
  endfunction

  // Watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    split_tests();
    watchdog_us = 0.0;
    foreach (tests[i]) watchdog_us += watchdog_of(tests[i]);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // Vectors
  logic [32:0] input_dense [INPUT_WORDS];
  logic [32:0] input_bubbly [INPUT_WORDS];
  logic [33:0] expect_dense [2 * EXPECT_WORDS];
  logic [33:0] expect_bubbly [5 * EXPECT_WORDS];
  logic [33:0] burst_words [BURST_WORDS];
  logic [31:0] coef_words [COEF_WORDS];
  logic [31:0] gram_words [3 * GRAM_WORDS];
  logic [31:0] parameter_words [12];
  int depth = 1;

  // Gram run length in clk_h cycles and its window for STATUS
  int gram_accumulate = 81920;
  real gram_min_ns = 133200.0;
  real gram_max_ns = 134000.0;

  task automatic load_vectors();
    $readmemh("tests/cases/top_params.hex", parameter_words);
    $readmemh("tests/cases/top_coef.hex", coef_words);
    $readmemh("tests/cases/top_in_dense.hex", input_dense);
    $readmemh("tests/cases/top_in_bubbly.hex", input_bubbly);
    $readmemh("tests/cases/top_exp_dense.hex", expect_dense);
    $readmemh("tests/cases/top_exp_bubbly.hex", expect_bubbly);
    $readmemh("tests/cases/top_burst.hex", burst_words);
    $readmemh("tests/cases/top_gram.hex", gram_words);
    if (parameter_words[0] != PERIOD_A || parameter_words[1] != PERIOD_B || parameter_words[2] != BURST_A
        || parameter_words[3] != BURST_B || parameter_words[4] != BURST_EXPECT_A || parameter_words[5] != BURST_EXPECT_B
        || parameter_words[7] != REF_PATH || parameter_words[8] != DELAY_A || parameter_words[9] != DELAY_B
        || parameter_words[10] != DELAY_C) begin
      fail("tests/cases/top_params.hex does not match the bench layout; rerun model/gen_top_cases.py");
      finish_run();
    end
    depth = int'(parameter_words[6]);
    gram_accumulate = depth == 1 ? 2048 * 20 + 2 * 1024 * 20 : 2048 * 44;
    gram_min_ns = 2.0 * real'(gram_accumulate) * period_ns - 130.0;
    gram_max_ns = 2.0 * real'(gram_accumulate) * period_ns + 670.0;
  endtask

  function automatic int period_of(input int band);
    return band == 0 ? PERIOD_A : PERIOD_B;
  endfunction

  function automatic int burst_len(input int band);
    return band == 0 ? BURST_A : BURST_B;
  endfunction

  function automatic int burst_expect_len(input int band);
    return band == 0 ? BURST_EXPECT_A : BURST_EXPECT_B;
  endfunction

  function automatic int input_offset(input int path, input int band, input int index);
    if (band == 0) return path * PERIOD_A + index;
    return PATHS * PERIOD_A + (band - 1) * PATHS * PERIOD_B + path * PERIOD_B + index;
  endfunction

  function automatic int expect_offset(input int slot, input int path, input int band, input int index);
    if (band == 0) return slot * EXPECT_WORDS + path * 2 * PERIOD_A + index;
    return slot * EXPECT_WORDS + PATHS * 2 * PERIOD_A + (band - 1) * PATHS * 2 * PERIOD_B + path * 2 * PERIOD_B + index;
  endfunction

  function automatic int burst_in_base(input int band);
    return band == 0 ? 0 : BURST_A + (band - 1) * BURST_B;
  endfunction

  function automatic int burst_expect_base(input int band);
    return BURST_A + 2 * BURST_B + (band == 0 ? 0 : BURST_EXPECT_A + (band - 1) * BURST_EXPECT_B);
  endfunction

  function automatic int burst_mask_base(input int band);
    return BURST_A + 2 * BURST_B + BURST_EXPECT_A + 2 * BURST_EXPECT_B
           + (band == 0 ? 0 : BURST_EXPECT_A + (band - 1) * BURST_EXPECT_B);
  endfunction

  function automatic int set_slot(input int kind, input int set);
    if (kind == DENSE && set == SET_BASE) return 0;
    if (kind == DENSE && set == SET_SAT) return 1;
    if (kind == BUBBLY && set <= SET_ALL && set >= 0) return set;
    if (kind == BUBBLY && set == SET_EXTREME) return 3;
    if (kind == BUBBLY && set == SET_ONE_WORD) return 4;
    if (kind == BURST && set == SET_BASE) return 0;
    return -1;
  endfunction

  function automatic logic [31:0] coef_word(input int set, input int path, input int band, input int index);
    return coef_words[((set * PATHS + path) * 3 + band) * 8 + index];
  endfunction

  function automatic bit decoded(input int index);
    return depth == 2 || index < 3 || index > 5;
  endfunction

  // Junk for bubbles and idle buses
  logic [31:0] junk_state = 32'h1234_5678;
  function automatic logic [31:0] junk();
    junk_state = {junk_state[30:0], junk_state[31] ^ junk_state[21] ^ junk_state[1] ^ junk_state[0]};
    return junk_state;
  endfunction

  // Divider phase seen at the ports
  bit phase_known = 1'b0;
  int q_phase_before = 0;
  int h_phase_before = 0;
  int q_phase = 0;
  int h_phase = 0;
  int phase_from = 0;

  function automatic bit q_edge(input int c);
    if (!phase_known) return 1'b0;
    return (c % 4) == (c >= phase_from ? q_phase : q_phase_before);
  endfunction

  function automatic bit h_edge(input int c);
    if (!phase_known) return 1'b0;
    return (c % 2) == (c >= phase_from ? h_phase : h_phase_before);
  endfunction

  function automatic int next_q_edge(input int c);
    int edge_index;
    edge_index = c;
    while (!q_edge(edge_index)) edge_index++;
    return edge_index;
  endfunction

  // Pulse sync and follow its phase
  task automatic pulse_sync(input int offset, output int t0);
    @(negedge clk_f);
    repeat (offset) @(negedge clk_f);
    sync = 1'b1;
    t0 = cycle + 1;
    @(negedge clk_f);
    sync = 1'b0;
    q_phase_before = phase_known ? q_phase : (t0 + 7) % 4;
    h_phase_before = phase_known ? h_phase : (t0 + 5) % 2;
    q_phase = (t0 + 7) % 4;
    h_phase = (t0 + 5) % 2;
    phase_from = t0 + 4;
    phase_known = 1'b1;
  endtask

  // Lane state, one lane per path and band
  int kind [PATHS];
  bit lane_on [PATHS][3];
  bit ready_before [PATHS][3];
  int next_index [PATHS][3];
  int burst_at [PATHS][3];
  int slot_edge [PATHS][3][RING];
  int slot_index [PATHS][3][RING];
  int slot_state [PATHS][3][RING];
  localparam int SLOT_NONE = 0;
  localparam int SLOT_LIVE = 1;
  localparam int SLOT_GONE = 2;
  localparam int SLOT_IDLE = 3;

  // Active configuration and one pending change per path
  bit active_enable [PATHS];
  int active_set [PATHS][3];
  bit change_on [PATHS];
  bit change_commit [PATHS];
  int change_low [PATHS];
  int change_high [PATHS];
  bit change_enable [PATHS];
  int change_set [PATHS][3];
  bit change_switched [PATHS][3];
  int change_last_old [PATHS][3];
  int change_first_new [PATHS][3];

  // Quiet streams: zero samples on some paths, with one lone band-A sample on one of them
  localparam logic [31:0] FULL_SCALE = 32'h8000_8000;
  localparam int QUIET_MARGIN = 4;
  logic [7:0] quiet_paths = '0;
  int quiet_from [3] = '{FOREVER, FOREVER, FOREVER};
  int lone_path = SAT_PATH;
  logic [31:0] lone_word = FULL_SCALE;
  int lone_edge = -1;
  int lone_index = -1;

  // Sticky flag model: 0 clear, 1 set, 2 unknown
  int sat_state [PATHS][3];
  int sat_first [PATHS][3];
  int sat_last [PATHS][3];
  realtime sat_first_time [PATHS][3];
  int sat_clear_until [PATHS][3];
  int slip_state [9];
  int slip_first [9];
  realtime slip_first_time [9];

  // Reset tracking
  bit checks_on = 1'b0;
  bit ready_state = 1'b0;
  bit ready_seen = 1'b0;
  bit in_reset = 1'b1;
  realtime reset_entry_time = 0.0;
  realtime reset_release_time = 0.0;
  int expect_entry = -1;
  int expect_release = -1;
  int data_free_until = 0;
  int slip_free_from = FOREVER;
  int slip_free_until = -1;
  int released_count = 0;

  longint compared = 0;

  // Throughput window
  bit measuring = 1'b0;
  int measure_from = 0;
  int measure_to = 0;
  longint measured = 0;

  // Feedback loop, delays in slots of each band beyond a straight wire
  int ref_path = 0;
  int loop_delay [3] = '{DELAY_A, DELAY_B, DELAY_C};
  int fb_slot [3];
  logic fb_ring_valid [3][FB_RING];
  logic [31:0] fb_ring_data [3][FB_RING];
  int fb_ring_burst [3][FB_RING];
  bit burst_request = 1'b0;
  int burst_edge = -1;

  // Port values for the phase check, kept static so that they are not cleared every cycle
  logic [264:0] seen_h = '0;
  logic [529:0] seen_q = '0;
  logic [264:0] ports_h = '0;
  logic [529:0] ports_q = '0;

  function automatic void lanes_init();
    for (int p = 0; p < path_count; p++) begin
      active_enable[p] = 1'b0;
      change_on[p] = 1'b0;
      for (int b = 0; b < band_count; b++) begin
        lane_on[p][b] = 1'b0;
        ready_before[p][b] = 1'b0;
        next_index[p][b] = 1;
        burst_at[p][b] = FOREVER;
        active_set[p][b] = -1;
        sat_state[p][b] = 2;
        sat_first[p][b] = 0;
        sat_last[p][b] = 0;
        sat_first_time[p][b] = 0.0;
        sat_clear_until[p][b] = -1;
        for (int r = 0; r < ring_count; r++) begin
          slot_edge[p][b][r] = -1;
          slot_index[p][b][r] = 0;
          slot_state[p][b][r] = SLOT_NONE;
        end
      end
    end
    for (int s = 0; s < slip_count; s++) begin
      slip_state[s] = 0;
      slip_first[s] = 0;
      slip_first_time[s] = 0.0;
    end
    for (int b = 0; b < band_count; b++) begin
      fb_slot[b] = 0;
      for (int r = 0; r < fb_ring_count; r++) begin
        fb_ring_valid[b][r] = 1'b0;
        fb_ring_data[b][r] = '0;
        fb_ring_burst[b][r] = -1;
      end
    end
  endfunction

  // Port access by lane
  function automatic logic out_valid(input int p, input int b);
    case (b)
      0: return uc_a_tvalid[p];
      1: return uc_b_tvalid[p];
      default: return uc_c_tvalid[p];
    endcase
  endfunction

  function automatic logic [31:0] out_data(input int p, input int b);
    case (b)
      0: return uc_a_tdata[32 * p +: 32];
      1: return uc_b_tdata[32 * p +: 32];
      default: return uc_c_tdata[32 * p +: 32];
    endcase
  endfunction

  function automatic logic input_ready(input int p, input int b);
    case (b)
      0: return cfr_a_tready[p];
      1: return cfr_b_tready[p];
      default: return cfr_c_tready[p];
    endcase
  endfunction

  function automatic void drive_lane(input int p, input int b, input logic [32:0] word);
    case (b)
      0: begin
        cfr_a_tvalid[p] = word[32];
        cfr_a_tdata[32 * p +: 32] = word[31:0];
      end
      1: begin
        cfr_b_tvalid[p] = word[32];
        cfr_b_tdata[32 * p +: 32] = word[31:0];
      end
      default: begin
        cfr_c_tvalid[p] = word[32];
        cfr_c_tdata[32 * p +: 32] = word[31:0];
      end
    endcase
  endfunction

  // Quiet streams by model index
  function automatic bit in_quiet(input int p, input int b, input int index);
    return quiet_paths[p] && index >= quiet_from[b];
  endfunction

  // Slots whose taps and resampled envelopes mix the vector stream with the quiet one are not modelled
  function automatic bit near_quiet_edge(input int p, input int b, input int index);
    return quiet_paths[p] && index > quiet_from[b] - QUIET_MARGIN && index < quiet_from[b] + QUIET_MARGIN;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  // Band-A {clamped, word} of a lone sample among zero samples on every band, at its own slot (tap 0) or the
  // next (tap 1). The other bands' envelopes are zero, so the cross-band terms drop out.
  function automatic logic [32:0] lone_output(input int p, input int set, input logic [31:0] word, input int tap);
    longint x [2];
    longint g [2];
    longint y [2];
    longint e;
    longint c1;
    longint c3;
    longint c5;
    longint inner;
    logic [31:0] words [3];
    bit clamped;
    for (int k = 0; k < 3; k++) words[k] = coef_word(set, p, 0, 3 * tap + k);
    x[0] = longint'($signed(word[15:0]));
    x[1] = longint'($signed(word[31:16]));
    e = (x[0] * x[0] + x[1] * x[1]) >>> 15;
    if (e > 65535) e = 65535;

    // Gain of the tap, per part
    for (int part = 0; part < 2; part++) begin
      c1 = longint'($signed(words[0][16 * part +: 16]));
      c3 = longint'($signed(words[1][16 * part +: 16]));
      c5 = longint'($signed(words[2][16 * part +: 16]));
      inner = c3 + round_shift(c5 * e, 15);
      g[part] = c1 + round_shift(inner * e, 15);
      if (g[part] > 131071) g[part] = 131071;
      if (g[part] < -131072) g[part] = -131072;
    end

    // Product, rounding and clamp
    y[0] = round_shift(x[0] * g[0] - x[1] * g[1], 13);
    y[1] = round_shift(x[0] * g[1] + x[1] * g[0], 13);
    clamped = 1'b0;
    for (int part = 0; part < 2; part++) begin
      if (y[part] > 32767) begin
        y[part] = 32767;
        clamped = 1'b1;
      end
      if (y[part] < -32768) begin
        y[part] = -32768;
        clamped = 1'b1;
      end
    end
    return {clamped, 16'(y[1]), 16'(y[0])};
  endfunction

  // Input word at a model index, which starts at 1 after each release
  function automatic logic [32:0] input_word(input int p, input int b, input int index);
    int j;
    if (index < 1) return {1'b0, 32'd0};
    if (in_quiet(p, b, index)) return {1'b1, b == 0 && p == lone_path && index == lone_index ? lone_word : 32'd0};
    if (kind[p] == BURST) begin
      j = index - burst_at[p][b];
      if (j < 0 || j >= burst_len(b)) return {1'b1, 32'd0};
      return burst_words[burst_in_base(b) + j][32:0];
    end
    j = (index - 1) % period_of(b);
    return kind[p] == DENSE ? input_dense[input_offset(p, b, j)] : input_bubbly[input_offset(p, b, j)];
  endfunction

  // Expected {valid, sat, sat known, data} in one configuration
  function automatic logic [34:0] expect_out(input int p, input int b, input int index, input bit en,
                                             input int set);
    logic [33:0] word;
    logic [32:0] source;
    logic [32:0] lone;
    int j;
    int slot;
    if (set < 0) begin
      if (en) begin
        fail($sformatf("bench: path %0d enabled with no committed set", p));
      end
      source = input_word(p, b, index);
      return {source[32], 1'b0, 1'b0, 32'd0};
    end
    if (in_quiet(p, b, index)) begin
      lone = '0;
      if (b == 0 && p == lone_path && lone_index >= 0 && index >= lone_index && index < lone_index + depth) begin
        lone = lone_output(p, set, lone_word, index - lone_index);
      end
      return {1'b1, lone[32], 1'b1, en ? lone[31:0] : 32'd0};
    end
    slot = set_slot(kind[p], set);
    if (slot < 0) begin
      fail($sformatf("bench: no vectors for set %0d on stream kind %0d", set, kind[p]));
      return '0;
    end
    if (kind[p] == BURST) begin
      j = index - burst_at[p][b];
      word = (j >= 0 && j < burst_expect_len(b)) ? burst_words[burst_expect_base(b) + j] : {2'b10, 32'd0};
    end else begin
      j = index - 1;
      if (j >= period_of(b)) j = period_of(b) + (j - period_of(b)) % period_of(b);
      word = kind[p] == DENSE ? expect_dense[expect_offset(slot, p, b, j)] : expect_bubbly[expect_offset(slot, p, b, j)];
    end
    return {word[33], word[32], 1'b1, en ? word[31:0] : 32'd0};
  endfunction

  function automatic void sat_event(input int p, input int b, input int c, input bit known, input bit hit);
    if (!known) begin
      sat_state[p][b] = 2;
      return;
    end
    if (!hit) return;
    sat_last[p][b] = c;
    if (c <= sat_clear_until[p][b]) begin
      sat_state[p][b] = 2;
    end else if (sat_state[p][b] != 1) begin
      sat_state[p][b] = 1;
      sat_first[p][b] = c;
      sat_first_time[p][b] = $realtime;
    end
  endfunction

  function automatic string lane_name(input int p, input int b, input int c);
    return $sformatf("path %0d band %s output at cycle %0d", p, b == 0 ? "A" : (b == 1 ? "B" : "C"), c);
  endfunction

  // Check one output slot
  // Name the lane only when a check fails, because formatting every slot costs more than the check.
  function automatic void check_output(input int p, input int b, input int c);
    int r;
    int t;
    int index;
    logic got_valid;
    logic [31:0] got_data;
    logic [34:0] old_expect;
    logic [34:0] new_expect;
    logic [34:0] use_expect;
    bit match_old;
    bit match_new;
    got_valid = out_valid(p, b);
    got_data = out_data(p, b);
    t = c - LATENCY;
    r = t & (RING - 1);
    if (c >= slip_free_from && c <= slip_free_until) return;
    if (measuring && c >= measure_from && c < measure_to) measured += got_valid;
    if (t < 0 || slot_edge[p][b][r] != t || slot_state[p][b][r] != SLOT_LIVE) begin
      if (got_valid !== 1'b0) fail($sformatf("%s: tvalid high with no accepted input slot", lane_name(p, b, c)));
      if (got_data !== 32'd0 && c > data_free_until && !(t >= 0 && slot_edge[p][b][r] == t
          && slot_state[p][b][r] == SLOT_GONE)) begin
        fail($sformatf("%s: tdata %08h in an empty slot", lane_name(p, b, c), got_data));
      end
      return;
    end
    index = slot_index[p][b][r];
    if (near_quiet_edge(p, b, index)) begin
      sat_event(p, b, c, 1'b0, 1'b0);
      return;
    end
    compared++;
    old_expect = expect_out(p, b, index, active_enable[p], active_set[p][b]);
    match_old = got_valid === old_expect[34] && got_data === old_expect[31:0];
    use_expect = old_expect;
    if (!change_on[p]) begin
      if (!match_old) begin
        fail($sformatf("%s index %0d: expected %0d/%08h, got %0d/%08h", lane_name(p, b, c), index,
                       old_expect[34], old_expect[31:0], got_valid, got_data));
      end
    end else begin
      new_expect = expect_out(p, b, index, change_enable[p], change_set[p][b]);
      match_new = got_valid === new_expect[34] && got_data === new_expect[31:0];
      if (!match_old && !match_new) begin
        fail($sformatf("%s index %0d: expected %08h (old) or %08h (new), got %0d/%08h", lane_name(p, b, c), index,
                       old_expect[31:0], new_expect[31:0], got_valid, got_data));
      end else if (t < change_low[p] && !match_old) begin
        fail($sformatf("%s index %0d: new configuration before the register access", lane_name(p, b, c), index));
      end else if (t > change_high[p] && !match_new) begin
        fail($sformatf("%s index %0d: old configuration after the register access ended", lane_name(p, b, c), index));
      end else if (match_new && !match_old) begin
        use_expect = new_expect;
        if (!change_switched[p][b]) begin
          change_switched[p][b] = 1'b1;
          change_first_new[p][b] = t;
        end
      end else if (match_old && !match_new) begin
        if (change_switched[p][b]) begin
          fail($sformatf("%s index %0d: back to the old configuration", lane_name(p, b, c), index));
        end
        change_last_old[p][b] = t;
      end else if (change_switched[p][b] || t > change_high[p]) begin
        use_expect = new_expect;
      end
      if (match_old && match_new && old_expect[33:32] != new_expect[33:32]) use_expect[32] = 1'b0;
    end
    sat_event(p, b, c, use_expect[32], use_expect[33]);
  endfunction

  // Close a change and check its commit edge
  function automatic void close_event(input int p);
    int low;
    int high;
    bit any;
    active_enable[p] = change_enable[p];
    for (int b = 0; b < band_count; b++) active_set[p][b] = change_set[p][b];
    change_on[p] = 1'b0;
    if (!change_commit[p]) return;
    low = -FOREVER;
    high = FOREVER;
    any = 1'b0;
    for (int b = 0; b < band_count; b++) begin
      if (change_last_old[p][b] > -FOREVER) begin
        low = b == 0 ? (change_last_old[p][b] - 2 > low ? change_last_old[p][b] - 2 : low)
                     : (change_last_old[p][b] > low ? change_last_old[p][b] : low);
        any = 1'b1;
      end
      if (change_switched[p][b]) begin
        high = b == 0 ? (change_first_new[p][b] - 2 < high ? change_first_new[p][b] - 2 : high)
                      : (change_first_new[p][b] - 4 < high ? change_first_new[p][b] - 4 : high);
        any = 1'b1;
      end
    end
    if (!any) return;
    if (low == -FOREVER) low = high - 3;
    if (high == FOREVER) high = low + 3;
    if (low > high || next_q_edge(low) > high) begin
      fail($sformatf("path %0d commit is not one clk_q edge: last old slots A/B/C %0d/%0d/%0d, first new %0d/%0d/%0d",
                     p, change_last_old[p][0], change_last_old[p][1], change_last_old[p][2],
                     change_switched[p][0] ? change_first_new[p][0] : -1, change_switched[p][1] ? change_first_new[p][1] : -1,
                     change_switched[p][2] ? change_first_new[p][2] : -1));
    end
  endfunction

  function automatic void lane_edge(input int p, input int b, input int c, input bit entering, input bit leaving);
    int r;
    bit ready_now;
    r = c & (RING - 1);

    // Record the transfer
    slot_edge[p][b][r] = c;
    slot_state[p][b][r] = SLOT_NONE;
    if (ready_before[p][b]) begin
      slot_index[p][b][r] = lane_on[p][b] ? next_index[p][b] : -1;
      slot_state[p][b][r] = lane_on[p][b] ? SLOT_LIVE : SLOT_IDLE;
      if (lane_on[p][b]) next_index[p][b]++;
    end

    // Discard slots on reset entry
    ready_now = input_ready(p, b);
    if (entering) begin
      for (int k = 0; k < ring_count; k++) begin
        if (slot_state[p][b][k] == SLOT_LIVE && slot_edge[p][b][k] <= c) slot_state[p][b][k] = SLOT_GONE;
      end
      lane_on[p][b] = 1'b0;
    end
    if (leaving) begin
      lane_on[p][b] = 1'b1;
      next_index[p][b] = 1;
    end
    ready_before[p][b] = ready_now;

    check_output(p, b, c);

    // Place the lone sample in the slot of its edge
    if (b == 0 && p == lone_path && c + 2 == lone_edge) lone_index = next_index[p][b];

    // Drive the next slot
    if (lane_on[p][b] && ready_now) drive_lane(p, b, input_word(p, b, next_index[p][b]));
    else drive_lane(p, b, {1'b0, junk()});
  endfunction

  // Loop the reference output back
  function automatic void feedback_edge(input int b, input int c);
    int r;
    int source;
    int delay;
    int index;
    int rel;
    logic valid;
    logic [31:0] data;
    r = fb_slot[b] & (FB_RING - 1);
    fb_ring_valid[b][r] = out_valid(ref_path, b);
    fb_ring_data[b][r] = out_data(ref_path, b);
    rel = -1;
    if (kind[ref_path] == BURST && burst_at[ref_path][b] < FOREVER) begin
      index = slot_index[ref_path][b][(c - LATENCY) & (RING - 1)];
      if (slot_edge[ref_path][b][(c - LATENCY) & (RING - 1)] == c - LATENCY
          && slot_state[ref_path][b][(c - LATENCY) & (RING - 1)] == SLOT_LIVE) begin
        rel = index - burst_at[ref_path][b];
        if (rel >= burst_expect_len(b)) rel = -1;
      end
    end
    fb_ring_burst[b][r] = rel;
    delay = loop_delay[b];
    source = (fb_slot[b] - delay) & (FB_RING - 1);
    valid = fb_ring_valid[b][source];
    data = fb_ring_data[b][source];
    if (fb_ring_burst[b][source] >= 0 && burst_words[burst_mask_base(b) + fb_ring_burst[b][source]][0]) begin
      valid = 1'b0;
      data = junk();
    end
    fb_slot[b]++;
    case (b)
      0: begin
        fb_a_tvalid = valid;
        fb_a_tdata = data;
      end
      1: begin
        fb_b_tvalid = valid;
        fb_b_tdata = data;
      end
      default: begin
        fb_c_tvalid = valid;
        fb_c_tdata = data;
      end
    endcase
  endfunction

  // Port checks and lanes
  always @(negedge clk_f) begin
    int c;
    bit edge_h;
    bit edge_q;
    bit ready;
    bit entering;
    bit leaving;
    c = cycle;
    edge_h = h_edge(c);
    edge_q = q_edge(c);
    ports_h = {uc_a_tdata, uc_a_tvalid, cfr_a_tready, fb_a_tready};
    ports_q = {uc_b_tdata, uc_b_tvalid, uc_c_tdata, uc_c_tvalid, cfr_b_tready, cfr_c_tready, fb_b_tready, fb_c_tready};
    ready = cfr_b_tready[0];
    if (checks_on) begin
      if (ports_h !== seen_h && !edge_h) fail("band-A outputs or tready changed off a clk_h edge");
      if (ports_q !== seen_q && !edge_q) fail("band-B/C outputs or tready changed off a clk_q edge");
      if (cfr_a_tready !== {8{ready}} || cfr_b_tready !== {8{ready}} || cfr_c_tready !== {8{ready}}
          || fb_a_tready !== ready || fb_b_tready !== ready || fb_c_tready !== ready) begin
        fail($sformatf("tready differs between ports: A %02h B %02h C %02h fb %b%b%b", cfr_a_tready,
                       cfr_b_tready, cfr_c_tready, fb_a_tready, fb_b_tready, fb_c_tready));
      end
      if (ready !== ready_seen && !edge_q) fail("tready changed off a clk_q edge");
    end
    seen_h = ports_h;
    seen_q = ports_q;
    ready_seen = ready;

    entering = 1'b0;
    leaving = 1'b0;
    if (checks_on && edge_q) begin
      if (ready_state && !ready) begin
        entering = 1'b1;
        in_reset = 1'b1;
        reset_entry_time = $realtime;
        data_free_until = c + LATENCY + 8;
        if (expect_entry >= 0 && c != expect_entry) begin
          fail($sformatf("reset entry at cycle %0d, expected %0d", c, expect_entry));
        end
        expect_entry = -1;
        for (int p = 0; p < path_count; p++) begin
          if (change_on[p]) fail($sformatf("bench: reset with a pending change on path %0d", p));
          change_on[p] = 1'b0;
          active_enable[p] = 1'b0;
          for (int b = 0; b < band_count; b++) sat_state[p][b] = 0;
        end
        for (int s = 0; s < slip_count; s++) slip_state[s] = 0;
      end
      if (!ready_state && ready) begin
        leaving = 1'b1;
        in_reset = 1'b0;
        reset_release_time = $realtime;
        released_count++;
        if (expect_release >= 0 && c != expect_release) begin
          fail($sformatf("reset release at cycle %0d, expected %0d", c, expect_release));
        end
        expect_release = -1;
      end
      ready_state = ready;
    end

    if (checks_on) begin
      if (edge_h) begin
        for (int p = 0; p < path_count; p++) lane_edge(p, 0, c, entering, leaving);
        feedback_edge(0, c);
      end
      if (edge_q) begin
        for (int b = 1; b < band_count; b++) begin
          for (int p = 0; p < path_count; p++) lane_edge(p, b, c, entering, leaving);
          feedback_edge(b, c);
        end
        // Redrive bands B and C, so that the burst starts on band-A slot 2k and band-B slot k together
        if (burst_request && lane_on[ref_path][1] && ready_before[ref_path][1]) begin
          burst_at[ref_path][1] = next_index[ref_path][1];
          burst_at[ref_path][2] = next_index[ref_path][2];
          burst_at[ref_path][0] = 2 * next_index[ref_path][1];
          drive_lane(ref_path, 1, input_word(ref_path, 1, next_index[ref_path][1]));
          drive_lane(ref_path, 2, input_word(ref_path, 2, next_index[ref_path][2]));
          burst_edge = c;
          burst_request = 1'b0;
        end
      end
      for (int p = 0; p < path_count; p++) begin
        if (change_on[p] && change_high[p] < FOREVER && c > change_high[p] + LATENCY + 8) close_event(p);
      end
    end else if (edge_q) begin
      // Keep path 0's band-B input moving with the lane model off, so that a capture can still be placed in its
      // output. The samples stay under 1/8 of full scale, so that they never saturate and set SAT.
      drive_lane(0, 1, {1'b1, junk() & 32'h0FFF_0FFF});
    end
  end

  // Drive rst_n and predict its clk_q edge
  task automatic drive_rst_n(input logic value);
    int first;
    @(negedge clk_f);
    rst_n = value;
    quiet_irq(value ? 200.0 : 400.0);
    first = cycle + 1;
    if (value == 1'b0) expect_entry = next_q_edge(first + 2) + 4;
    else expect_release = next_q_edge(first + 2) + 4;
  endtask

  // APB master
  localparam int APB_PLAIN = 0;
  localparam int APB_CUT = 1;
  localparam int APB_AFTER_PRESETN = 2;
  int apb_start_cyc = 0;
  int apb_end_cyc = 0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;
  int handshake_min_waits = FOREVER;
  int presetn_waits = -1;
  int sample_waits [3] = '{-1, -1, -1};
  int sample_judged = 0;
  bit apb_request = 1'b0;
  int apb_mode = APB_PLAIN;
  bit apb_write = 1'b0;
  logic [15:0] apb_address = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata = '0;
  bit apb_error = 1'b0;
  bit apb_ready = 1'b0;
  bit apb_cut = 1'b0;
  int apb_waits = 0;
  int apb_cut_waits = 1;
  bit apb_judged = 1'b0;
  bit apb_expect_error = 1'b0;
  bit apb_check_data = 1'b0;
  bit apb_zero_data = 1'b0;
  logic [31:0] apb_expect_data = '0;
  string apb_what = "";

  function automatic bit write_only(input logic [15:0] address);
    return address == REG_COEF_DATA || address == REG_COEF_COMMIT || address == REG_CAPTURE_START
           || address == REG_GRAM_START;
  endfunction

  function automatic bit pclk_register(input logic [15:0] address);
    return address == REG_ID || address == REG_STATUS || address == REG_IRQ_ENABLE
           || address == REG_IRQ_STATUS || address == REG_COEF_ADDR || address == REG_COEF_PATHS;
  endfunction

  function automatic int sample_kind(input logic [15:0] address);
    if (address >= CAPTURE_WINDOW) return 2;
    if (address >= GRAM_WINDOW) return 1;
    return 0;
  endfunction

  // Judge a finished access
  function automatic void apb_judge();
    string kind_text;
    int access_kind;
    kind_text = apb_write ? "write" : "read";
    if (apb_error !== apb_expect_error) begin
      fail($sformatf("%s %04h: pslverr %b, expected %b", kind_text, apb_address, apb_error, apb_expect_error));
    end
    if (!apb_expect_error && pclk_register(apb_address) && apb_waits != PCLK_SIDE_WAITS) begin
      fail($sformatf("%s %04h on the APB side took %0d wait states, expected %0d", kind_text, apb_address,
                     apb_waits, PCLK_SIDE_WAITS));
    end
    if (!apb_expect_error && !pclk_register(apb_address) && !(write_only(apb_address) && !apb_write)) begin
      if (apb_waits <= PCLK_SIDE_WAITS) begin
        fail($sformatf("sample-side access to %04h took %0d wait states, no more than the APB side", apb_address,
                       apb_waits));
      end else if (apb_waits < handshake_min_waits) begin
        handshake_min_waits = apb_waits;
      end

      // One length for each kind of access. Coefficient writes are left out,
      // because the top may hold one after a commit or a reset.
      access_kind = sample_kind(apb_address);
      if (!(apb_write && apb_address == REG_COEF_DATA)) begin
        if (sample_waits[access_kind] < 0) sample_waits[access_kind] = apb_waits;
        if (apb_waits != sample_waits[access_kind]) begin
          fail($sformatf("sample-side %s %04h took %0d wait states, earlier ones of its kind %0d", kind_text,
                         apb_address, apb_waits, sample_waits[access_kind]));
        end
        sample_judged++;
      end
    end
    if (apb_check_data && apb_rdata !== apb_expect_data) begin
      fail($sformatf("%s (%04h) read %08h, expected %08h", apb_what, apb_address, apb_rdata, apb_expect_data));
    end
    if (apb_expect_error && apb_zero_data && apb_rdata !== 32'd0) begin
      fail($sformatf("refused read of %04h returned %08h", apb_address, apb_rdata));
    end
  endfunction

  // Run every access from this one process, so that Verilator compiles the bus sequence once
  always begin
    wait (apb_request);
    @(negedge pclk);
    if (apb_mode == APB_AFTER_PRESETN) presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_write;
    apb_paddr = apb_address;
    apb_pwdata = apb_write ? apb_wdata : junk();
    apb_start_cyc = cycle;
    apb_start_time = $realtime;
    apb_cut = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;

    // Sample 1 ns before the rising edge, since pready may follow psel and penable without a register
    forever begin
      #(PCLK_HALF - 1.0);
      apb_ready = apb_pready;
      apb_rdata = apb_prdata;
      apb_error = apb_pslverr;
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %04h never completed", apb_address));
        break;
      end
      @(negedge pclk);
      if (apb_mode == APB_CUT && apb_waits >= apb_cut_waits) begin
        presetn = 1'b0;
        apb_cut = 1'b1;
        break;
      end
    end
    apb_end_cyc = cycle;
    apb_end_time = $realtime;
    if (apb_judged) apb_judge();
    if (!apb_cut) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = junk();
    apb_pwdata = junk();
    apb_request = 1'b0;
  end

  task automatic apb_call(input int mode, input bit write, input logic [15:0] address, input logic [31:0] wdata);
    apb_mode = mode;
    apb_write = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_checked(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input bit expect_error, input bit check_data, input logic [31:0] expected);
    apb_judged = 1'b1;
    apb_expect_error = expect_error;
    apb_check_data = check_data && !expect_error;
    apb_zero_data = check_data && expect_error;
    apb_expect_data = expected;
    apb_call(APB_PLAIN, write, address, wdata);
    apb_judged = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    apb_checked(1'b1, address, value, 1'b0, 1'b0, 32'd0);
  endtask

  task automatic reg_write_error(input logic [15:0] address, input logic [31:0] value);
    apb_checked(1'b1, address, value, 1'b1, 1'b0, 32'd0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    apb_checked(1'b0, address, 32'd0, 1'b0, 1'b0, 32'd0);
    value = apb_rdata;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    apb_what = what;
    apb_checked(1'b0, address, 32'd0, 1'b0, 1'b1, expected);
  endtask

  task automatic reg_read_error(input logic [15:0] address, input bit zero_data);
    apb_checked(1'b0, address, 32'd0, 1'b1, zero_data, 32'd0);
  endtask

  // Register file model
  logic [5:0] model_irq_enable = '0;
  logic [4:0] model_coef_addr = '0;
  logic [7:0] model_coef_paths = '0;
  logic [7:0] model_out_enable = '0;
  logic [11:0] model_fb_a = '0;
  logic [10:0] model_fb_b = '0;
  logic [10:0] model_fb_c = '0;
  int irq_status_state [6];
  realtime irq_quiet_until = 0.0;
  logic [31:0] shadow_coef [PATHS][3][8];
  bit shadow_known [PATHS][3][8];

  // Capture and Gram run windows for STATUS
  int capture_state = 0;
  realtime capture_begin = 0.0;
  realtime capture_end = 0.0;
  int gram_state = 0;
  realtime gram_begin = 0.0;
  realtime gram_end = 0.0;
  real capture_min_ns = 3300.0;
  real capture_max_ns = 3700.0;

  // Bound the capture by its slowest band
  function automatic void capture_window(input realtime begin_time, input realtime end_time);
    real slots;
    slots = 2048.0;
    if (real'(model_fb_a) + 2048.0 > slots) slots = real'(model_fb_a) + 2048.0;
    if (2.0 * (real'(model_fb_b) + 1024.0) > slots) slots = 2.0 * (real'(model_fb_b) + 1024.0);
    if (2.0 * (real'(model_fb_c) + 1024.0) > slots) slots = 2.0 * (real'(model_fb_c) + 1024.0);
    capture_begin = begin_time;
    capture_end = end_time;
    capture_min_ns = 2048.0 * 2.0 * period_ns - 30.0;
    capture_max_ns = slots * 2.0 * period_ns + 150.0;
  endfunction

  function automatic void quiet_irq(input real ns);
    if ($realtime + ns > irq_quiet_until) irq_quiet_until = $realtime + ns;
  endfunction

  function automatic void shadow_init();
    for (int p = 0; p < path_count; p++)
      for (int b = 0; b < band_count; b++)
        for (int a = 0; a < word_count; a++) begin
          shadow_coef[p][b][a] = '0;
          shadow_known[p][b][a] = 1'b0;
        end
    for (int b = 0; b < 6; b++) irq_status_state[b] = 0;
  endfunction

  // Expected STATUS bits and their known mask
  function automatic logic [5:0] status_expect(input realtime t);
    logic [2:0] value;
    logic [2:0] known;
    value = '0;
    known = '0;
    if (capture_state == 0) begin
      known[0] = 1'b1;
    end else if (capture_state == 1) begin
      if (t >= capture_end + 40.0 && t <= capture_begin + capture_min_ns) begin
        known[0] = 1'b1;
        value[0] = 1'b1;
      end else if (t >= capture_end + capture_max_ns) begin
        known[0] = 1'b1;
      end
    end
    if (gram_state == 0) begin
      known[1] = 1'b1;
    end else if (gram_state == 1) begin
      if (t >= gram_end + 40.0 && t <= gram_begin + gram_min_ns) begin
        known[1] = 1'b1;
        value[1] = 1'b1;
      end else if (t >= gram_end + gram_max_ns) begin
        known[1] = 1'b1;
      end
    end
    if (in_reset && rst_n === 1'b0 && t >= reset_entry_time + 160.0) begin
      known[2] = 1'b1;
      value[2] = 1'b1;
    end else if (!in_reset && rst_n === 1'b1 && released_count > 0 && t >= reset_release_time + 80.0) begin
      known[2] = 1'b1;
    end
    return {known, value};
  endfunction

  task automatic run_read_status(output logic [31:0] value);
    logic [5:0] expected;
    realtime started;
    started = 0.0;
    reg_read(REG_STATUS, value);
    started = apb_start_time;
    expected = status_expect(started);
    if (((value[2:0] ^ expected[2:0]) & expected[5:3]) != 3'b000 || value[31:3] !== '0) begin
      fail($sformatf("STATUS read %08h, expected %03b where known (mask %03b)", value, expected[2:0],
                     expected[5:3]));
    end
  endtask

  // Check sticky registers
  task automatic run_check_sat_register();
    logic [31:0] value;
    int bit_index;
    reg_read(REG_SAT, value);
    if (value[31:24] !== '0) fail($sformatf("SAT reserved bits read %02h", value[31:24]));
    for (int p = 0; p < path_count; p++) begin
      for (int b = 0; b < band_count; b++) begin
        bit_index = 3 * p + b;
        if (sat_state[p][b] == 0 && !(sat_last[p][b] >= apb_start_cyc - 16 && sat_last[p][b] <= apb_end_cyc)
            && value[bit_index] !== 1'b0) begin
          fail($sformatf("SAT bit %0d (path %0d band %0d) set with no clamped sample", bit_index, p, b));
        end
        if (sat_state[p][b] == 1 && sat_first[p][b] < apb_start_cyc - 16 && value[bit_index] !== 1'b1) begin
          fail($sformatf("SAT bit %0d (path %0d band %0d) clear after a clamped sample", bit_index, p, b));
        end
      end
    end
  endtask

  task automatic run_check_slip_register();
    logic [31:0] value;
    reg_read(REG_SLIP, value);
    if (value[31:9] !== '0) fail($sformatf("SLIP reserved bits read %06h", value[31:9]));
    for (int s = 0; s < slip_count; s++) begin
      if (slip_state[s] == 0 && value[s] !== 1'b0) fail($sformatf("SLIP bit %0d set with no slip", s));
      if (slip_state[s] == 1 && slip_first[s] < apb_start_cyc - 16 && value[s] !== 1'b1) begin
        fail($sformatf("SLIP bit %0d clear after a sync at a new phase", s));
      end
    end
  endtask

  task automatic run_sat_clear(input logic [23:0] bits);
    for (int p = 0; p < path_count; p++)
      for (int b = 0; b < band_count; b++)
        if (bits[3 * p + b]) sat_clear_until[p][b] = FOREVER;
    reg_write(REG_SAT, {8'h00, bits});
    for (int p = 0; p < path_count; p++) begin
      for (int b = 0; b < band_count; b++) begin
        if (bits[3 * p + b]) begin
          sat_state[p][b] = sat_last[p][b] >= apb_start_cyc - 16 ? 2 : 0;
          sat_clear_until[p][b] = apb_end_cyc + 16;
        end
      end
    end
    quiet_irq(80.0);
  endtask

  task automatic run_slip_clear(input logic [8:0] bits);
    reg_write(REG_SLIP, {23'd0, bits});
    for (int s = 0; s < slip_count; s++) if (bits[s]) slip_state[s] = 0;
    quiet_irq(80.0);
  endtask

  // Check irq every pclk cycle
  function automatic int tri_and(input int left, input int right);
    if (left == 0 || right == 0) return 0;
    if (left == 1 && right == 1) return 1;
    return 2;
  endfunction

  function automatic int tri_or(input int left, input int right);
    if (left == 1 || right == 1) return 1;
    if (left == 0 && right == 0) return 0;
    return 2;
  endfunction

  function automatic int flags_any_sat();
    int result;
    result = 0;
    for (int p = 0; p < path_count; p++)
      for (int b = 0; b < band_count; b++) begin
        if (sat_state[p][b] == 1 && $realtime > sat_first_time[p][b] + 80.0) result = tri_or(result, 1);
        else if (sat_state[p][b] != 0) result = tri_or(result, 2);
      end
    return result;
  endfunction

  function automatic int flags_any_slip();
    int result;
    result = 0;
    for (int s = 0; s < slip_count; s++) begin
      if (slip_state[s] == 1 && $realtime > slip_first_time[s] + 80.0) result = tri_or(result, 1);
      else if (slip_state[s] != 0) result = tri_or(result, 2);
    end
    return result;
  endfunction

  bit irq_checks = 1'b0;
  always @(negedge pclk) begin
    int expected;
    #(PCLK_HALF - 1.0);
    if (irq_checks && presetn && $realtime > irq_quiet_until) begin
      expected = tri_or(tri_or(tri_and(irq_status_state[0], model_irq_enable[0]),
                               tri_and(irq_status_state[1], model_irq_enable[1])),
                        tri_or(tri_and(flags_any_sat(), model_irq_enable[2]),
                               tri_and(flags_any_slip(), model_irq_enable[3])));
      expected = tri_or(expected, tri_or(tri_and(irq_status_state[4], model_irq_enable[4]),
                                         tri_and(irq_status_state[5], model_irq_enable[5])));
      if (expected != 2 && irq !== expected[0]) begin
        fail($sformatf("irq %b, expected %0d (IRQ_ENABLE %06b)", irq, expected, model_irq_enable));
      end
    end
  end

  // Modelled register writes
  task automatic run_set_irq_enable(input logic [5:0] value);
    reg_write(REG_IRQ_ENABLE, {26'd0, value});
    model_irq_enable = value;
    quiet_irq(30.0);
  endtask

  task automatic run_wait_events();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk_f);
      busy = 1'b0;
      for (int p = 0; p < path_count; p++) if (change_on[p]) busy = 1'b1;
    end
  endtask

  function automatic void event_open(input int p, input bit commit, input bit en, input int advance);
    change_on[p] = 1'b1;
    change_commit[p] = commit;
    change_low[p] = cycle - advance;
    change_high[p] = FOREVER;
    change_enable[p] = en;
    for (int b = 0; b < band_count; b++) begin
      change_set[p][b] = active_set[p][b];
      change_switched[p][b] = 1'b0;
      change_last_old[p][b] = -FOREVER;
      change_first_new[p][b] = FOREVER;
    end
  endfunction

  task automatic run_set_out_enable(input logic [7:0] value);
    logic [7:0] changed;
    run_wait_events();
    changed = value ^ model_out_enable;
    for (int p = 0; p < path_count; p++) if (changed[p]) event_open(p, 1'b0, value[p], LATENCY + 4);
    reg_write(REG_OUT_ENABLE, {24'd0, value});
    for (int p = 0; p < path_count; p++) if (changed[p]) change_high[p] = apb_end_cyc;
    model_out_enable = value;
  endtask

  // Find the set in a shadow bank
  function automatic int shadow_set(input int p, input int b);
    bit same;
    for (int s = 0; s < set_count; s++) begin
      if (set_slot(kind[p], s) < 0) continue;
      same = 1'b1;
      for (int a = 0; a < word_count; a++) begin
        if (decoded(a) && (!shadow_known[p][b][a] || shadow_coef[p][b][a] != coef_word(s, p, b, a))) same = 1'b0;
      end
      if (same) return s;
    end
    return -1;
  endfunction

  function automatic void commit_open(input logic [7:0] mask, input int advance);
    for (int p = 0; p < path_count; p++) begin
      if (!mask[p]) continue;
      event_open(p, 1'b1, active_enable[p], advance);
      for (int b = 0; b < band_count; b++) begin
        change_set[p][b] = shadow_set(p, b);
        if (change_set[p][b] < 0) fail($sformatf("bench: shadow bank of path %0d band %0d holds no known set", p, b));
      end
    end
  endfunction

  task automatic run_commit(input logic [7:0] mask);
    run_wait_events();
    commit_open(mask, 0);
    reg_write(REG_COEF_COMMIT, {24'd0, mask});
    for (int p = 0; p < path_count; p++) if (mask[p]) change_high[p] = apb_end_cyc;
  endtask

  task automatic run_coef_target(input logic [7:0] paths, input logic [4:0] address);
    if (paths != model_coef_paths) begin
      reg_write(REG_COEF_PATHS, {24'd0, paths});
      model_coef_paths = paths;
    end
    if (address != model_coef_addr) begin
      reg_write(REG_COEF_ADDR, {27'd0, address});
      model_coef_addr = address;
    end
  endtask

  task automatic run_coef_write(input logic [7:0] paths, input logic [4:0] address, input logic [31:0] value);
    run_coef_target(paths, address);
    reg_write(REG_COEF_DATA, value);
    if (address[4:3] != 2'd3 && decoded(address[2:0])) begin
      for (int p = 0; p < path_count; p++) begin
        if (paths[p]) begin
          shadow_coef[p][address[4:3]][address[2:0]] = value;
          shadow_known[p][address[4:3]][address[2:0]] = 1'b1;
        end
      end
    end
  endtask

  // Write one set to the shadow banks, sharing each word across the paths that hold it
  task automatic run_load_set(input logic [7:0] paths, input int set, input logic [2:0] bands, input logic [7:0] words);
    logic [7:0] remaining;
    logic [7:0] group;
    logic [31:0] value;
    int first;
    for (int b = 0; b < band_count; b++) begin
      if (!bands[b]) continue;
      for (int a = 0; a < word_count; a++) begin
        if (!decoded(a) || !words[a]) continue;
        remaining = paths;
        while (remaining != 0) begin
          first = 0;
          while (!remaining[first]) first++;
          value = coef_word(set, first, b, a);
          group = '0;
          for (int p = 0; p < path_count; p++) if (remaining[p] && coef_word(set, p, b, a) == value) group[p] = 1'b1;
          run_coef_write(group, 5'(b * 8 + a), value);
          remaining = remaining & ~group;
        end
      end
    end
  endtask

  // Streams of the paths and of the reference path for each test
  function automatic int path_kind_of(input string name);
    return name == "workload" || name == "capture" || name == "saturation" || name == "run_abort" || name == "run_end"
           || name == "run_back_to_back" || name == "loop_pairing" || name == "gram_phase" ? DENSE : BUBBLY;
  endfunction

  function automatic int ref_kind_of(input string name);
    if (name == "capture" || name == "gram_phase") return BURST;
    return name == "workload" || name == "saturation" || name == "loop_pairing" ? DENSE : BUBBLY;
  endfunction

  // Bring-up: clocks, one sync, then both resets released
  task automatic bring_up(input int path_kind, input int ref_kind);
    int t0;
    lanes_init();
    shadow_init();
    for (int p = 0; p < path_count; p++) kind[p] = path_kind;
    kind[REF_PATH] = ref_kind;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(negedge clk_f);
    pulse_sync(0, t0);
    note($sformatf("sync at cycle %0d", t0));
    repeat (24) @(negedge clk_f);
    data_free_until = cycle + 2 * LATENCY;
    checks_on = 1'b1;
    repeat (24) @(negedge clk_f);
    if (!in_reset || cfr_b_tready !== 8'h00) fail("tready high before rst_n was released");
  endtask

  task automatic release_resets();
    @(negedge pclk);
    presetn = 1'b1;
    drive_rst_n(1'b1);
    irq_checks = 1'b1;
    wait_release();
    repeat (4) @(negedge pclk);
    poll_status_clear(2, 20);
    reg_expect(REG_ID, {24'h534401, 8'(depth)}, "ID");
  endtask

  task automatic wait_release();
    int guard;
    guard = 0;
    while (in_reset && guard < 400) begin
      @(negedge clk_f);
      guard++;
    end
    if (in_reset) fail("tready never rose after rst_n was released");
  endtask

  // Poll STATUS until a bit reads 0
  task automatic run_poll_status_clear(input int bit_index, input int limit);
    logic [31:0] value;
    int count;
    count = 0;
    value = '1;
    while (value[bit_index] !== 1'b0 && count < limit) begin
      run_read_status(value);
      count++;
    end
    if (value[bit_index] !== 1'b0) fail($sformatf("STATUS[%0d] still set after %0d reads", bit_index, limit));
  endtask

  task automatic pause_ns(input real ns);
    #(ns);
  endtask

  task automatic standard_start();
    release_resets();
    note("loading the base coefficient set into all paths");
    load_set(8'hFF, SET_BASE, 3'b111);
    commit(8'hFF);
    wait_events();
    repeat (2 * LATENCY) @(negedge clk_f);
    sat_clear(24'hFFFFFF);
    slip_clear(9'h1FF);
    for (int s = 0; s < slip_count; s++) slip_state[s] = 0;
    set_out_enable(8'hFF);
    wait_events();
    note("all paths enabled");
  endtask

  task automatic run_final_checks();
    logic [31:0] value;
    if (presetn_waits >= 0 && presetn_waits != PCLK_SIDE_WAITS) begin
      fail($sformatf("first APB-side access after presetn took %0d wait states, expected %0d", presetn_waits,
                     PCLK_SIDE_WAITS));
    end
    note($sformatf("sample-side wait states %0d (registers), %0d (Gram window), %0d (capture window) over %0d accesses",
                   sample_waits[0], sample_waits[1], sample_waits[2], sample_judged));
    run_wait_events();
    repeat (2 * LATENCY) @(negedge clk_f);
    run_check_sat_register();
    run_check_slip_register();
    run_read_status(value);
  endtask

  // Run register sequences from one process, so that each is compiled once
  localparam int OP_READ_STATUS = 1;
  localparam int OP_CHECK_SAT = 2;
  localparam int OP_CHECK_SLIP = 3;
  localparam int OP_SAT_CLEAR = 4;
  localparam int OP_SLIP_CLEAR = 5;
  localparam int OP_IRQ_ENABLE = 6;
  localparam int OP_WAIT_EVENTS = 7;
  localparam int OP_OUT_ENABLE = 8;
  localparam int OP_COMMIT = 9;
  localparam int OP_COEF_WRITE = 10;
  localparam int OP_LOAD_SET = 11;
  localparam int OP_POLL_STATUS = 12;
  localparam int OP_FINAL = 13;
  localparam int OP_START_CAPTURE = 14;
  localparam int OP_WAIT_CAPTURE = 15;
  localparam int OP_FB_OFFSETS = 16;
  localparam int OP_CAPTURE_SAMPLE = 17;
  localparam int OP_LOCATE_BURST = 18;
  localparam int OP_COEF_TARGET = 19;
  int apb_op = 0;
  int apb_arg [4];
  logic [31:0] apb_result = '0;
  int apb_value = 0;

  always begin
    wait (apb_op != 0);
    case (apb_op)
      OP_READ_STATUS: run_read_status(apb_result);
      OP_CHECK_SAT: run_check_sat_register();
      OP_CHECK_SLIP: run_check_slip_register();
      OP_SAT_CLEAR: run_sat_clear(24'(apb_arg[0]));
      OP_SLIP_CLEAR: run_slip_clear(9'(apb_arg[0]));
      OP_IRQ_ENABLE: run_set_irq_enable(6'(apb_arg[0]));
      OP_WAIT_EVENTS: run_wait_events();
      OP_OUT_ENABLE: run_set_out_enable(8'(apb_arg[0]));
      OP_COMMIT: run_commit(8'(apb_arg[0]));
      OP_COEF_WRITE: run_coef_write(8'(apb_arg[0]), 5'(apb_arg[1]), apb_arg[2]);
      OP_COEF_TARGET: run_coef_target(8'(apb_arg[0]), 5'(apb_arg[1]));
      OP_LOAD_SET: run_load_set(8'(apb_arg[0]), apb_arg[1], 3'(apb_arg[2]), 8'(apb_arg[3]));
      OP_POLL_STATUS: run_poll_status_clear(apb_arg[0], apb_arg[1]);
      OP_FINAL: run_final_checks();
      OP_START_CAPTURE: run_start_capture();
      OP_WAIT_CAPTURE: run_wait_capture_done();
      OP_FB_OFFSETS: run_set_fb_offsets(apb_arg[0], apb_arg[1], apb_arg[2]);
      OP_CAPTURE_SAMPLE: run_check_capture_sample(apb_arg[0], apb_arg[1][0], apb_arg[2], apb_arg[3]);
      OP_LOCATE_BURST: run_locate_burst(apb_arg[0], apb_arg[1][0], apb_value);
      default: fail($sformatf("bench: unknown APB operation %0d", apb_op));
    endcase
    apb_op = 0;
  end

  task automatic bench_call(input int op, input int a0, input int a1, input int a2, input int a3);
    apb_arg[0] = a0;
    apb_arg[1] = a1;
    apb_arg[2] = a2;
    apb_arg[3] = a3;
    apb_op = op;
    wait (apb_op == 0);
  endtask

  task automatic read_status(output logic [31:0] value);
    bench_call(OP_READ_STATUS, 0, 0, 0, 0);
    value = apb_result;
  endtask

  task automatic check_sat_register();
    bench_call(OP_CHECK_SAT, 0, 0, 0, 0);
  endtask

  task automatic check_slip_register();
    bench_call(OP_CHECK_SLIP, 0, 0, 0, 0);
  endtask

  task automatic sat_clear(input logic [23:0] bits);
    bench_call(OP_SAT_CLEAR, int'(bits), 0, 0, 0);
  endtask

  task automatic slip_clear(input logic [8:0] bits);
    bench_call(OP_SLIP_CLEAR, int'(bits), 0, 0, 0);
  endtask

  task automatic set_irq_enable(input logic [5:0] value);
    bench_call(OP_IRQ_ENABLE, int'(value), 0, 0, 0);
  endtask

  task automatic wait_events();
    bench_call(OP_WAIT_EVENTS, 0, 0, 0, 0);
  endtask

  task automatic set_out_enable(input logic [7:0] value);
    bench_call(OP_OUT_ENABLE, int'(value), 0, 0, 0);
  endtask

  task automatic commit(input logic [7:0] mask);
    bench_call(OP_COMMIT, int'(mask), 0, 0, 0);
  endtask

  task automatic coef_write(input logic [7:0] paths, input logic [4:0] address, input logic [31:0] value);
    bench_call(OP_COEF_WRITE, int'(paths), int'(address), int'(value), 0);
  endtask

  task automatic coef_target(input logic [7:0] paths, input logic [4:0] address);
    bench_call(OP_COEF_TARGET, int'(paths), int'(address), 0, 0);
  endtask

  task automatic load_set(input logic [7:0] paths, input int set, input logic [2:0] bands);
    bench_call(OP_LOAD_SET, int'(paths), set, int'(bands), 8'hFF);
  endtask

  task automatic load_words(input logic [7:0] paths, input int set, input logic [2:0] bands, input logic [7:0] words);
    bench_call(OP_LOAD_SET, int'(paths), set, int'(bands), int'(words));
  endtask

  task automatic poll_status_clear(input int bit_index, input int limit);
    bench_call(OP_POLL_STATUS, bit_index, limit, 0, 0);
  endtask

  task automatic final_checks();
    bench_call(OP_FINAL, 0, 0, 0, 0);
  endtask

  task automatic start_capture();
    bench_call(OP_START_CAPTURE, 0, 0, 0, 0);
  endtask

  task automatic wait_capture_done();
    bench_call(OP_WAIT_CAPTURE, 0, 0, 0, 0);
  endtask

  task automatic set_fb_offsets(input int a, input int b, input int c);
    bench_call(OP_FB_OFFSETS, a, b, c, 0);
  endtask

  task automatic check_capture_sample(input int band, input bit feedback, input int n, input int offset);
    bench_call(OP_CAPTURE_SAMPLE, band, int'(feedback), n, offset);
  endtask

  task automatic locate_burst(input int band, input bit feedback, output int found);
    bench_call(OP_LOCATE_BURST, band, int'(feedback), 0, 0);
    found = apb_value;
  endtask

  // 1: sustained traffic on all paths and bands, throughput and power workload
  task automatic test_workload();
    int window;
    real msps;
    realtime started;
    window = 800;
    @(negedge clk_f);
    while (!q_edge(cycle)) @(negedge clk_f);
    measure_from = cycle + 4;
    measure_to = measure_from + 4 * window;
    measured = 0;
    measuring = 1'b1;
    started = $realtime;
    note($sformatf("measuring %0d clk_q cycles", window));
    while (cycle < measure_to + 4) @(negedge clk_f);
    measuring = 1'b0;
    $display("FIGURE workload_from_ns %0.0f", started);
    $display("FIGURE workload_to_ns %0.0f", $realtime);
    msps = real'(measured) / real'(4 * window) * 1228.8;
    $display("FIGURE throughput_msps %0.1f", msps);
    if (measured != 32 * window) fail($sformatf("%0d output samples in %0d clk_q cycles, expected %0d",
                                               measured, window, 32 * window));
    final_checks();
  endtask

  // 2: commits of path 3 alone, masks and undecoded addresses
  task automatic test_commit();
    logic [7:0] mask;

    // Write every word but c1_0 on every path, hold it while the lane model expects the old set, and
    // write it back. c1_0 is left out because it takes one write per path, and its load signal is
    // that of band A's c3_0.
    note("shadow writes with no commit, every path and band");
    load_words(8'hFF, SET_ALL, 3'b111, 8'hFE);
    repeat (400) @(negedge clk_f);
    load_words(8'hFF, SET_BASE, 3'b111, 8'hFE);
    repeat (2 * LATENCY) @(negedge clk_f);

    note("path 3, band A only");
    load_set(8'h08, SET_BAND_A, 3'b001);
    commit(8'h08);
    wait_events();
    if (active_set[3][0] != SET_BAND_A || active_set[3][1] != SET_BASE) fail("bench: path 3 did not take the band A set");

    note("writes to undecoded addresses, then a commit of every path");
    coef_write(8'hFF, 5'h18, 32'h7FFF_7FFF);
    coef_write(8'hFF, 5'h1F, 32'h8000_8000);
    if (depth == 1) begin
      coef_write(8'hFF, 5'h03, 32'h7FFF_0000);
      coef_write(8'hFF, 5'h0C, 32'h0000_7FFF);
      coef_write(8'hFF, 5'h15, 32'h4000_4000);
    end
    commit(8'hFF);
    wait_events();

    note("path 3, bands B and C");
    load_set(8'h08, SET_ALL, 3'b110);
    commit(8'h08);
    wait_events();
    commit(8'hFF);
    wait_events();

    note("commits of path 3 at varied clk_q phases");
    for (int round = 0; round < commit_rounds; round++) begin
      load_set(8'h08, round % 2 == 0 ? SET_BASE : SET_ALL, 3'b111);
      repeat (round) @(negedge pclk);
      #(0.8 * round);
      commit(8'h08);
    end
    wait_events();

    note("full-scale coefficients on band A of path 7");
    load_set(8'h80, SET_EXTREME, 3'b001);
    commit(8'h80);
    wait_events();
    repeat (400) @(negedge clk_f);

    note("output enable of path 2 off and on");
    set_out_enable(8'hFB);
    wait_events();
    repeat (100) @(negedge clk_f);
    set_out_enable(8'hFF);
    wait_events();

    mask = 8'h00;
    for (int p = 0; p < path_count; p++) begin
      if (p != 3 && p != CORNER_PATH && active_set[p][0] != SET_BASE) mask[p] = 1'b1;
    end
    if (mask != 8'h00) fail($sformatf("bench: paths %02h left the base set", mask));
    final_checks();
  endtask

  // presetn alone during a write or a commit, asserted just before the access would end
  task automatic apb_cut_by_presetn(input logic [15:0] address, input logic [31:0] value, output bit cut);
    apb_cut_waits = handshake_min_waits > 1 ? handshake_min_waits - 1 : 1;
    apb_call(APB_CUT, 1'b1, address, value);
    cut = apb_cut;
    model_irq_enable = '0;
    model_coef_addr = '0;
    model_coef_paths = '0;
    for (int b = 0; b < 6; b++) irq_status_state[b] = 0;
    quiet_irq(1000.0);
  endtask

  // Release presetn with an access in the first pclk cycle
  task automatic presetn_release_with_read(input logic [15:0] address, input logic [31:0] expected);
    apb_call(APB_AFTER_PRESETN, 1'b0, address, 32'd0);
    if (apb_ready !== 1'b1 || apb_error !== 1'b0 || apb_rdata !== expected) begin
      fail($sformatf("first access after presetn (%04h): ready %b pslverr %b data %08h, expected %08h",
                     address, apb_ready, apb_error, apb_rdata, expected));
    end
    if (pclk_register(address)) presetn_waits = apb_waits;
    quiet_irq(60.0);
  endtask

  // 3: presetn and rst_n alone against pending accesses, and the first access after each
  task automatic test_apb_resets();
    logic [31:0] word;
    logic [2:0] outcome;
    bit cut;

    note("presetn released with an access in its first cycle");
    irq_checks = 1'b1;
    presetn_release_with_read(REG_COEF_PATHS, 32'd0);

    note("sample-side write in the first pclk cycle after rst_n release");
    drive_rst_n(1'b1);
    reg_write_error(REG_OUT_ENABLE, 32'h0000_00FF);
    wait_release();
    poll_status_clear(2, 12);
    reg_expect(REG_OUT_ENABLE, 32'd0, "OUT_ENABLE after a write refused in reset");

    load_set(8'hFF, SET_BASE, 3'b111);
    commit(8'hFF);
    wait_events();
    repeat (2 * LATENCY) @(negedge clk_f);
    sat_clear(24'hFFFFFF);
    set_out_enable(8'hFF);
    wait_events();
    set_irq_enable(4'hF);

    note("presetn during a coefficient write to path 5");
    reg_write(REG_COEF_PATHS, 32'h20);
    reg_write(REG_COEF_ADDR, 32'h00);
    word = coef_word(SET_BAND_A, 5, 0, 0);
    apb_cut_by_presetn(REG_COEF_DATA, word, cut);
    if (!cut) fail("the coefficient write ended before presetn could cut it");
    shadow_coef[5][0][0] = word;
    repeat (6) @(negedge pclk);
    presetn_release_with_read(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_COEF_ADDR, 32'd0, "COEF_ADDR after presetn");
    reg_expect(REG_COEF_PATHS, 32'd0, "COEF_PATHS after presetn");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after presetn");
    model_coef_paths = 8'h00;
    model_coef_addr = 5'h00;
    for (int a = 1; a < word_count; a++) begin
      if (decoded(a)) coef_write(8'h20, 5'(a), coef_word(SET_BAND_A, 5, 0, a));
    end

    note("presetn during a commit of path 5");
    wait_events();
    commit_open(8'h20, 0);
    apb_cut_by_presetn(REG_COEF_COMMIT, 32'h20, cut);
    if (!cut) fail("the commit ended before presetn could cut it");
    change_high[5] = apb_end_cyc + 64;
    repeat (6) @(negedge pclk);
    presetn_release_with_read(REG_OUT_ENABLE, 32'h0000_00FF);
    wait_events();
    if (active_set[5][0] != SET_BAND_A) fail("bench: path 5 band A set not taken");
    repeat (200) @(negedge clk_f);

    set_irq_enable(4'hF);

    // Cut a shadow-bank write at three points; an error must leave the word alone, a success must take it once
    outcome = '0;
    for (int late = 0; late < cut_rounds; late++) begin
      note($sformatf("rst_n %0d pclk cycles into a pending coefficient write to path %0d", late, 2 + late));
      coef_target(8'(1 << (2 + late)), 5'h10);
      word = coef_word(SET_ONE_WORD, 2 + late, 2, 0);
      fork
        apb_call(APB_PLAIN, 1'b1, REG_COEF_DATA, word);
        begin
          repeat (late + 1) @(negedge pclk);
          drive_rst_n(1'b0);
        end
      join
      outcome[late] = apb_error;
      if (late < 2 && apb_error !== 1'b1) begin
        fail($sformatf("write pending when rst_n fell %0d pclk cycles in ended with pslverr %b", late, apb_error));
      end
      if (apb_error !== 1'b1) begin
        note($sformatf("the write ended without pslverr, so path %0d band C must run on its new c1_0", 2 + late));
        shadow_coef[2 + late][2][0] = word;
      end
      repeat (60) @(negedge clk_f);
      model_out_enable = '0;
      drive_rst_n(1'b1);
      reg_read_error(REG_FB_OFFSET_A, 1'b0);
      wait_release();
      poll_status_clear(2, 4);
      reg_expect(REG_OUT_ENABLE, 32'd0, "OUT_ENABLE after rst_n");
      reg_expect(REG_FB_OFFSET_A, 32'd0, "FB_OFFSET_A after rst_n");
      reg_expect(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE across rst_n");
    end
    note($sformatf("pslverr of the three cut writes: %b", outcome));
    commit(8'h1C);
    wait_events();

    note("coefficients kept across rst_n");
    set_out_enable(8'hFF);
    wait_events();
    repeat (300) @(negedge clk_f);
    set_irq_enable(4'h0);
    final_checks();
  endtask

  // 4: rst_n alone in traffic, at each clk_f phase of clk_q
  task automatic test_rst_traffic();
    set_irq_enable(4'h4);
    for (int round = 0; round < reset_rounds; round++) begin
      repeat (150 + 37 * round) @(negedge clk_f);
      while (((cycle + 1) - q_phase + 4) % 4 != round) @(negedge clk_f);
      note($sformatf("rst_n asserted %0d clk_f cycles after a clk_q edge", round));
      quiet_irq(400.0);
      drive_rst_n(1'b0);
      repeat (20 + 5 * round) @(negedge clk_f);
      while (((cycle + 1) - q_phase + 4) % 4 != (round + 2) % 4) @(negedge clk_f);
      model_out_enable = '0;
      drive_rst_n(1'b1);
      wait_release();
      quiet_irq(200.0);
      poll_status_clear(2, 4);
      reg_expect(REG_OUT_ENABLE, 32'd0, "OUT_ENABLE after rst_n");
      check_sat_register();
      repeat (60) @(negedge clk_f);
      set_out_enable(8'hFF);
      wait_events();
    end
    repeat (200) @(negedge clk_f);
    final_checks();
  endtask

  task automatic run_set_fb_offsets(input int a, input int b, input int c);
    reg_write(REG_FB_OFFSET_A, a);
    reg_write(REG_FB_OFFSET_B, b);
    reg_write(REG_FB_OFFSET_C, c);
    model_fb_a = 12'(a);
    model_fb_b = 11'(b);
    model_fb_c = 11'(c);
  endtask

  task automatic run_start_capture();
    realtime started;
    irq_status_state[0] = 2;
    capture_state = 1;
    started = $realtime;
    reg_write(REG_CAPTURE_START, 32'd1);
    capture_window(started, apb_end_time);
  endtask

  task automatic run_wait_capture_done();
    logic [31:0] value;
    value = '1;
    while (value[0] !== 1'b0 && $realtime < capture_begin + 2.0 * capture_max_ns) begin
      pause_ns(200.0);
      run_read_status(value);
    end
    if (value[0] !== 1'b0) fail("capture never finished");
    capture_state = 2;
    irq_status_state[0] = 1;
    quiet_irq(60.0);
    note("capture done");
  endtask

  // Capture window addressing
  function automatic logic [15:0] capture_address(input int memory, input int sample);
    return CAPTURE_WINDOW + 16'(memory << 11) + 16'(((sample >> 1) & 255) << 3) + 16'((sample & 1) << 2);
  endfunction

  function automatic logic [31:0] burst_sample(input int band, input int offset, input int n, input bit feedback);
    int j;
    j = n - offset;
    if (j < 0 || j >= burst_expect_len(band)) return 32'd0;
    if (feedback && burst_words[burst_mask_base(band) + j][0]) return 32'd0;
    return burst_words[burst_expect_base(band) + j][31:0];
  endfunction

  function automatic int first_memory(input int band, input bit feedback);
    int base;
    base = band == 0 ? 0 : (band == 1 ? 4 : 6);
    return feedback ? base : base + 8;
  endfunction

  // Locate the burst in one capture
  task automatic run_locate_burst(input int band, input bit feedback, output int found);
    logic [31:0] first;
    logic [31:0] second;
    int memory;
    int probe;
    int last;
    probe = band == 0 ? 712 : 356;
    last = (band == 0 ? 2048 : 1024) - burst_expect_len(band);
    memory = first_memory(band, feedback) + (probe >> 9);
    reg_read(capture_address(memory, probe), first);
    reg_read(capture_address(memory, probe + 1), second);
    found = -1;
    for (int candidate = 0; candidate <= last; candidate++) begin
      if (burst_sample(band, candidate, probe, feedback) == first
          && burst_sample(band, candidate, probe + 1, feedback) == second) begin
        if (found >= 0) fail("bench: burst position in the capture is ambiguous");
        found = candidate;
      end
    end
    if (found < 0) begin
      fail($sformatf("burst not found in the %s capture of band %s (samples %0d/%0d read %08h %08h)",
                     feedback ? "feedback" : "reference", band == 0 ? "A" : (band == 1 ? "B" : "C"), probe,
                     probe + 1, first, second));
      found = band == 0 ? 64 : 32;
    end
  endtask

  task automatic run_check_capture_sample(input int band, input bit feedback, input int n, input int offset);
    logic [31:0] value;
    logic [31:0] expected;
    int memory;
    memory = first_memory(band, feedback) + (n >> 9);
    reg_read(capture_address(memory, n), value);
    expected = burst_sample(band, offset, n, feedback);
    if (value !== expected) begin
      fail($sformatf("%s capture band %s sample %0d (memory %0d): read %08h, expected %08h",
                     feedback ? "feedback" : "reference", band == 0 ? "A" : (band == 1 ? "B" : "C"),
                     n, memory, value, expected));
    end
  endtask

  // Burst positions in the last burst capture, reference [b][0] and feedback [b][1]
  int burst_offset [3][2];

  // Capture the burst of path 6 through the loop, and find it in every memory
  task automatic capture_burst();
    logic [31:0] value;
    int found;
    ref_path = REF_PATH;
    loop_delay = '{DELAY_A, DELAY_B, DELAY_C};

    note("reference path 6, loop delays and feedback offsets 60/27/33");
    reg_write(REG_REF_SELECT, REF_PATH);
    set_fb_offsets(DELAY_A, DELAY_B, DELAY_C);
    reg_expect(REG_REF_SELECT, REF_PATH, "REF_SELECT");
    reg_expect(REG_FB_OFFSET_A, DELAY_A, "FB_OFFSET_A");
    reg_expect(REG_FB_OFFSET_B, DELAY_B, "FB_OFFSET_B");
    reg_expect(REG_FB_OFFSET_C, DELAY_C, "FB_OFFSET_C");
    set_irq_enable(4'h3);
    repeat (400) @(negedge clk_f);

    note("capture start");
    start_capture();
    value = '0;
    while (value[0] !== 1'b1 && $realtime < capture_end + 200.0) read_status(value);
    if (value[0] !== 1'b1) fail("STATUS[0] never showed the capture busy");
    burst_request = 1'b1;
    while (burst_request) @(negedge clk_f);
    note($sformatf("burst enters path 6 at cycle %0d", burst_edge));
    wait_capture_done();
    reg_expect(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after the capture");
    reg_write(REG_IRQ_STATUS, 32'd1);
    irq_status_state[0] = 0;
    quiet_irq(30.0);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after its clear");

    // Locate the burst in every capture
    for (int b = 0; b < band_count; b++) begin
      for (int feedback = 0; feedback < side_count; feedback++) begin
        locate_burst(b, feedback[0], found);
        burst_offset[b][feedback] = found;
      end
    end
    note($sformatf("burst at reference samples %0d/%0d/%0d and feedback samples %0d/%0d/%0d (bands A/B/C)",
                   burst_offset[0][0], burst_offset[1][0], burst_offset[2][0], burst_offset[0][1],
                   burst_offset[1][1], burst_offset[2][1]));
    if (burst_offset[0][0] != 2 * burst_offset[1][0] || burst_offset[0][0] != 2 * burst_offset[2][0]) begin
      fail($sformatf("reference capture: band-A sample 2k and band-B/C sample k are not one instant (burst at %0d/%0d/%0d)",
                     burst_offset[0][0], burst_offset[1][0], burst_offset[2][0]));
    end
    for (int b = 0; b < band_count; b++) begin
      if (burst_offset[b][1] != burst_offset[b][0]) begin
        fail($sformatf("band %s feedback capture is %0d samples off its reference with FB_OFFSET equal to the loop delay",
                       b == 0 ? "A" : (b == 1 ? "B" : "C"), burst_offset[b][1] - burst_offset[b][0]));
      end
    end
  endtask

  // Pick the Gram vectors for the skew between the feedback bursts
  function automatic int gram_block();
    int skew;
    skew = burst_offset[0][1] - 2 * burst_offset[1][1];
    if (burst_offset[0][1] - 2 * burst_offset[2][1] != skew || skew < -1 || skew > 1) begin
      fail($sformatf("bench: no Gram vectors for feedback bursts at %0d/%0d/%0d", burst_offset[0][1],
                     burst_offset[1][1], burst_offset[2][1]));
      skew = 0;
    end
    return skew == 0 ? 0 : (skew == 1 ? 1 : 2);
  endfunction

  // Read GRAM_CYCLES after a run
  task automatic check_gram_cycles(output int cycles);
    logic [31:0] value;
    reg_read(REG_GRAM_CYCLES, value);
    cycles = int'(value[19:0]);
    if (value[31:20] !== '0 || cycles < gram_accumulate || cycles > gram_accumulate + GRAM_OVERHEAD_LIMIT) begin
      fail($sformatf("GRAM_CYCLES read %0d, expected %0d plus at most %0d", cycles, gram_accumulate,
                     GRAM_OVERHEAD_LIMIT));
    end
    note($sformatf("GRAM_CYCLES %0d, overhead %0d clk_h cycles", cycles, cycles - gram_accumulate));
  endtask

  // Compare every entry of the six stores with the model
  task automatic check_gram_window(input int block, input string what);
    logic [31:0] low;
    logic [31:0] high;
    int word;
    int differ;
    int total;
    string name;
    total = 0;
    for (int store = 0; store < 6; store++) begin
      name = $sformatf("band %s %s", store < 2 ? "A" : (store < 4 ? "B" : "C"), store % 2 == 0 ? "real" : "imag");
      differ = 0;
      for (int e = 0; e < int'(parameter_words[11]); e++) begin
        reg_read(GRAM_WINDOW + 16'(store << 10) + 16'(e << 3), low);
        reg_read(GRAM_WINDOW + 16'(store << 10) + 16'(e << 3) + 16'd4, high);
        word = block * GRAM_WORDS + (store * ENTRIES + e) * 2;
        if (low !== gram_words[word] || high !== gram_words[word + 1]) begin
          differ++;
          note($sformatf("%s: Gram store %0d (%s) entry %0d read %0d, expected %0d", what, store, name, e,
                         $signed({high, low}), $signed({gram_words[word + 1], gram_words[word]})));
        end
      end
      total += differ;
      if (differ > 0) begin
        fail($sformatf("%s: Gram store %0d (%s) has %0d of %0d entries off the model", what, store, name, differ,
                       int'(parameter_words[11])));
      end
    end
    if (total == 0) note($sformatf("%s: all %0d entries of stores 0 to 5 match the model", what,
                                   6 * int'(parameter_words[11])));
  endtask

  // 5: capture with a known loop delay, then a Gram run against the model
  task automatic test_capture();
    logic [31:0] value;
    int offset;
    int samples;
    int cycles;
    int block;
    realtime started;
    capture_burst();

    note("reading the capture window");
    for (int b = 0; b < band_count; b++) begin
      samples = b == 0 ? 2048 : 1024;
      for (int feedback = 0; feedback < side_count; feedback++) begin
        offset = burst_offset[b][feedback];
        for (int m = 0; m < samples / 512; m++) begin
          check_capture_sample(b, feedback[0], 512 * m, offset);
          check_capture_sample(b, feedback[0], 512 * m + 257, offset);
          check_capture_sample(b, feedback[0], 512 * m + 511, offset);
        end
        for (int n = offset - 2; n < offset + 3; n++) check_capture_sample(b, feedback[0], n, offset);
      end
    end
    block = gram_block();

    note("Gram run");
    irq_status_state[1] = 2;
    gram_state = 1;
    gram_begin = $realtime;
    started = $realtime;
    reg_write(REG_GRAM_START, 32'd1);
    gram_end = apb_end_time;
    repeat (8) @(negedge pclk);
    read_status(value);

    note("requests that collide with the Gram run");
    reg_write_error(REG_CAPTURE_START, 32'd1);
    reg_write_error(REG_GRAM_START, 32'd1);
    reg_read_error(capture_address(8, 100), 1'b1);
    reg_read_error(GRAM_WINDOW, 1'b1);
    reg_read_error(GRAM_WINDOW + 16'h0404, 1'b1);
    reg_expect(REG_REF_SELECT, REF_PATH, "REF_SELECT during the Gram run");

    // The run must go on and set no event, and its results must still match the model
    note("presetn alone in the Gram run");
    pause_ns(20000.0);
    @(negedge pclk);
    presetn = 1'b0;
    model_irq_enable = '0;
    for (int b = 0; b < 6; b++) irq_status_state[b] = 0;
    model_coef_addr = '0;
    model_coef_paths = '0;
    quiet_irq(1000.0);
    repeat (5) @(negedge pclk);
    presetn_release_with_read(REG_IRQ_STATUS, 32'd0);
    set_irq_enable(4'h3);

    // Skip the lane model for the rest of the run, to keep it short
    final_checks();
    checks_on = 1'b0;

    value = '1;
    while (value[1] !== 1'b0 && $realtime < gram_begin + 1.5 * gram_max_ns) begin
      pause_ns(4000.0);
      read_status(value);
    end
    if (value[1] !== 1'b0) fail("Gram run never finished");
    note($sformatf("Gram run done after %0.1f us", ($realtime - started) / 1000.0));
    gram_state = 2;
    pause_ns(500.0);
    expect_no_events("IRQ_STATUS after a Gram run that presetn cut");
    check_gram_cycles(cycles);
    $display("FIGURE gram_cycles %0d", cycles);

    note("reading the Gram window");
    check_gram_window(block, "Gram run");
    gram_end_probe(cycles);
  endtask

  // 6: saturation of band B of path 6, its W1C clear and irq
  task automatic test_saturation();
    logic [31:0] value;
    logic [31:0] sat_bit;
    sat_bit = 32'd1 << (3 * SAT_PATH + 1);
    check_sat_register();

    note("saturating band B of path 6, irq masked");
    load_set(8'(1 << SAT_PATH), SET_SAT, 3'b010);
    commit(8'(1 << SAT_PATH));
    wait_events();
    repeat (200) @(negedge clk_f);
    check_sat_register();
    reg_read(REG_SAT, value);
    if (value !== sat_bit) fail($sformatf("SAT read %08h, expected only %08h", value, sat_bit));
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");

    note("irq enabled on saturation");
    set_irq_enable(4'h4);
    repeat (20) @(negedge pclk);
    if (irq !== 1'b1) fail("irq low with SAT set and enabled");

    note("clearing while band B still clamps");
    sat_clear(sat_bit[23:0]);
    repeat (100) @(negedge clk_f);
    check_sat_register();

    note("back to the base set, then W1C");
    load_set(8'(1 << SAT_PATH), SET_BASE, 3'b010);
    commit(8'(1 << SAT_PATH));
    wait_events();
    repeat (2 * LATENCY) @(negedge clk_f);
    reg_write(REG_SAT, 32'h0000_0000);
    reg_write(REG_SAT, 32'h00FF_FFFF & ~sat_bit);
    reg_expect(REG_SAT, sat_bit, "SAT after writes that leave its bit at zero");
    sat_clear(sat_bit[23:0]);
    reg_expect(REG_SAT, 32'h0000_0000, "SAT after W1C");
    repeat (20) @(negedge pclk);
    if (irq !== 1'b0) fail("irq still high after SAT was cleared");

    note("SAT stays clear");
    repeat (1500) @(negedge clk_f);
    reg_expect(REG_SAT, 32'h0000_0000, "SAT two microseconds after W1C");
    set_irq_enable(4'h0);
    final_checks();
  endtask

  // Zero every stream from a few slots ahead, so that only the lone sample can clamp
  task automatic quiet_begin();
    @(negedge clk_f);
    for (int b = 1; b < band_count; b++) quiet_from[b] = next_index[lone_path][b] + 8;
    quiet_from[0] = 2 * quiet_from[1];
    quiet_paths = 8'hFF;
    repeat (4 * 8 + 2 * LATENCY) @(negedge clk_f);
  endtask

  // Restart the vector streams with a reset. A clk_q cycle of three clk_h cycles moves band-A slots against
  // band-B and band-C slots, and the vectors hold only the pairing that follows a release.
  task automatic quiet_end();
    quiet_irq(400.0);
    drive_rst_n(1'b0);
    while (!in_reset) @(negedge clk_f);
    quiet_paths = '0;
    quiet_from = '{FOREVER, FOREVER, FOREVER};
    lone_edge = -1;
    lone_index = -1;
    repeat (20) @(negedge clk_f);
    model_out_enable = '0;
    drive_rst_n(1'b1);
    wait_release();
    quiet_irq(200.0);
    poll_status_clear(2, 4);
    set_out_enable(8'hFF);
    wait_events();
  endtask

  // Clamp one band-A sample of path 6 whose output slot falls a few clk_f cycles before a sync that lengthens
  // the clk_q gap. That slot is exact, so its SAT bit must set, and no other.
  task automatic sat_before_sync(input int lengthen, input int ahead);
    logic [31:0] value;
    logic [31:0] expected;
    string what;
    int t0;
    int planned;
    int slot;
    expected = 32'd1 << (3 * lone_path);
    what = $sformatf("band-A slot of path %0d at t0-%0d, clk_q gap lengthened by %0d", lone_path, ahead, lengthen);
    sat_clear(24'hFF_FFFF);
    slip_clear(9'h1FF);

    // Plan the sync edge and the input slot
    @(negedge clk_f);
    planned = cycle + 2 * LATENCY;
    while ((planned + 7 - q_phase + 8) % 4 != lengthen) planned++;
    slot = planned - ahead;
    if (!h_edge(slot)) fail($sformatf("bench: cycle %0d is not a band-A slot", slot));
    lone_edge = slot - LATENCY;

    // Sync, with the slots the interface leaves undefined out of the lane checks
    slip_free_from = planned + 4;
    slip_free_until = planned + 47;
    while (cycle < planned - 2) @(negedge clk_f);
    pulse_sync(0, t0);
    if (t0 != planned) fail($sformatf("bench: sync at cycle %0d, planned %0d", t0, planned));
    for (int s = 0; s < slip_count; s++) begin
      slip_state[s] = 1;
      slip_first[s] = t0 + 16;
      slip_first_time[s] = $realtime + 20.0;
    end
    note($sformatf("sync at cycle %0d, clamped %s", t0, what));

    // Read SAT once the bound has passed
    while (cycle < slot + LATENCY) @(negedge clk_f);
    if (sat_state[lone_path][0] != 1 || sat_first[lone_path][0] != slot) begin
      fail($sformatf("bench: the lane model saw no clamped slot at cycle %0d", slot));
    end
    reg_read(REG_SAT, value);
    if (value !== expected) begin
      fail($sformatf("SAT read %08h 40 clk_f after the %s, expected %08h", value, what, expected));
      repeat (400) @(negedge clk_f);
      reg_read(REG_SAT, value);
      note($sformatf("SAT reads %08h 400 clk_f later", value));
    end
  endtask

  // 7: sync at a wrong phase in traffic, then at the agreeing phase, then a clamped band-A slot just before syncs
  // at new phases
  task automatic test_sync_slip();
    logic [32:0] lone;
    logic [32:0] following;
    int t0;
    set_irq_enable(4'h8);
    repeat (100) @(negedge clk_f);

    note("sync one clk_f cycle off the current phase");
    @(negedge clk_f);
    while (((cycle + 2) + 7) % 4 != (q_phase + 1) % 4) @(negedge clk_f);
    slip_free_from = cycle + 1;
    slip_free_until = cycle + 2 + 4 + 2 * LATENCY;
    pulse_sync(0, t0);
    note($sformatf("sync at cycle %0d; clk_q now on cycles %0d mod 4", t0, q_phase));
    for (int s = 0; s < slip_count; s++) begin
      slip_state[s] = 1;
      slip_first[s] = t0 + 16;
      slip_first_time[s] = $realtime + 20.0;
    end
    quiet_irq(100.0);
    repeat (200) @(negedge clk_f);
    check_slip_register();
    reg_expect(REG_SLIP, 32'h0000_01FF, "SLIP after a sync at a new phase");
    repeat (5) @(negedge pclk);
    if (irq !== 1'b1) fail("irq low with SLIP set and enabled");
    slip_clear(9'h1FF);
    reg_expect(REG_SLIP, 32'd0, "SLIP after W1C");

    note("sync at the agreeing phase");
    @(negedge clk_f);
    while (((cycle + 2) + 7) % 4 != q_phase) @(negedge clk_f);
    pulse_sync(0, t0);
    repeat (300) @(negedge clk_f);
    reg_expect(REG_SLIP, 32'd0, "SLIP after a sync at the current phase");
    if (irq !== 1'b0) fail("irq high after an agreeing sync");
    set_irq_enable(4'h0);

    note("one clamped band-A sample just before syncs at new phases");
    quiet_begin();
    lone = lone_output(lone_path, active_set[lone_path][0], lone_word, 0);
    following = depth == 2 ? lone_output(lone_path, active_set[lone_path][0], lone_word, 1) : '0;
    if (!lone[32] || following[32]) fail($sformatf("bench: sample %08h does not clamp in exactly one slot", lone_word));
    sat_before_sync(1, 2);
    sat_before_sync(2, 1);
    sat_before_sync(2, 3);
    sat_before_sync(3, 2);
    quiet_end();
    repeat (2 * LATENCY) @(negedge clk_f);
    final_checks();
  endtask

  // 8: refused requests and their lack of effect
  task automatic test_collisions();
    logic [31:0] value;
    reg_write(REG_COEF_ADDR, 32'h0000_0015);
    model_coef_addr = 5'h15;
    reg_write(REG_COEF_PATHS, 32'h0000_00A5);
    model_coef_paths = 8'hA5;
    set_irq_enable(4'h1);

    note("writes to read-only registers");
    reg_write_error(REG_ID, 32'hFFFF_FFFF);
    reg_write_error(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_error(REG_GRAM_CYCLES, 32'hFFFF_FFFF);
    reg_write_error(GRAM_WINDOW + 16'h0010, 32'h1234_5678);
    reg_write_error(capture_address(3, 17), 32'h1234_5678);
    reg_expect(REG_ID, {24'h534401, 8'(depth)}, "ID after a write");
    reg_expect(REG_GRAM_CYCLES, 32'd0, "GRAM_CYCLES after a write");

    note("unmapped addresses");
    reg_write_error(16'h001C, 32'hFFFF_FFFF);
    reg_read_error(16'h001C, 1'b0);
    reg_write_error(16'h004C, 32'hFFFF_FFFF);
    reg_read_error(16'h0050, 1'b0);
    reg_write_error(16'h1000, 32'hFFFF_FFFF);
    reg_read_error(16'h3FFC, 1'b0);

    note("reads of write-only registers");
    reg_expect(REG_COEF_DATA, 32'd0, "COEF_DATA read");
    reg_expect(REG_COEF_COMMIT, 32'd0, "COEF_COMMIT read");
    reg_expect(REG_CAPTURE_START, 32'd0, "CAPTURE_START read");
    reg_expect(REG_GRAM_START, 32'd0, "GRAM_START read");

    note("register widths");
    reg_write(REG_FB_OFFSET_A, 32'hFFFF_FFFF);
    reg_expect(REG_FB_OFFSET_A, 32'h0000_0FFF, "FB_OFFSET_A width");
    reg_write(REG_FB_OFFSET_B, 32'hFFFF_FFFF);
    reg_expect(REG_FB_OFFSET_B, 32'h0000_07FF, "FB_OFFSET_B width");
    set_fb_offsets(32'h123, 32'h045, 32'h456);
    reg_expect(REG_FB_OFFSET_C, 32'h0000_0456, "FB_OFFSET_C");
    reg_write(REG_REF_SELECT, 32'hFFFF_FFFA);
    reg_expect(REG_REF_SELECT, 32'h0000_0002, "REF_SELECT width");

    // Turn off the reference path, so that its taps carry only zero samples while the paths above it run
    note("output enable of path 2 off for its reference capture");
    set_out_enable(8'hFB);
    wait_events();

    note("capture, with requests that collide with it");
    start_capture();
    repeat (6) @(negedge pclk);
    read_status(value);
    reg_read_error(capture_address(0, 0), 1'b1);
    reg_read_error(capture_address(15, 1023), 1'b1);
    reg_write_error(REG_GRAM_START, 32'd1);
    reg_write_error(REG_CAPTURE_START, 32'd1);
    reg_write_error(REG_REF_SELECT, 32'd7);
    reg_write_error(REG_FB_OFFSET_A, 32'd9);
    reg_write_error(REG_FB_OFFSET_B, 32'd9);
    reg_write_error(REG_FB_OFFSET_C, 32'd9);
    reg_expect(REG_REF_SELECT, 32'd2, "REF_SELECT after a refused write");
    reg_expect(REG_FB_OFFSET_A, 32'h123, "FB_OFFSET_A after a refused write");
    reg_expect(REG_FB_OFFSET_B, 32'h045, "FB_OFFSET_B after a refused write");
    reg_expect(REG_FB_OFFSET_C, 32'h456, "FB_OFFSET_C after a refused write");
    read_status(value);
    if (value[0] !== 1'b1) fail("capture not busy while the collisions were tried");
    wait_capture_done();
    read_status(value);
    if (value[1] !== 1'b0) fail("a refused GRAM_START started a Gram run");
    reg_expect(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after the capture");
    reg_read(capture_address(8, 5), value);
    reg_expect(REG_GRAM_CYCLES, 32'd0, "GRAM_CYCLES with no Gram run");

    note("band-C reference capture of path 2 reads zero");
    for (int n = 0; n < 1024; n += 341) begin
      reg_expect(capture_address(first_memory(2, 1'b0) + (n >> 9), n), 32'd0,
                 $sformatf("band-C reference sample %0d of path 2", n));
    end
    set_out_enable(8'hFF);
    wait_events();

    note("APB-side registers unchanged");
    reg_expect(REG_COEF_ADDR, 32'h15, "COEF_ADDR");
    reg_expect(REG_COEF_PATHS, 32'hA5, "COEF_PATHS");
    reg_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    reg_write(REG_IRQ_STATUS, 32'h0000_0003);
    irq_status_state[0] = 0;
    quiet_irq(30.0);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after W1C");
    set_irq_enable(4'h0);
    reg_expect(REG_OUT_ENABLE, 32'hFF, "OUT_ENABLE");
    final_checks();
  endtask

  // Run events
  localparam int ENGINE_CAPTURE = 0;
  localparam int ENGINE_GRAM = 1;
  localparam int EVENT_NONE = 0;
  localparam int EVENT_DONE = 1;
  localparam int EVENT_ABORTED = 2;
  localparam int EVENT_EITHER = 3;
  localparam real DONE_WITHIN_NS = 8.1;
  localparam real ABORTED_BEYOND_NS = 9.0;
  localparam int CAPTURE_EDGES = 1024;
  localparam int OUT_RING = 8192;
  localparam int PHASES = 4;

  realtime f_edge_time = 0.0;
  real f_period = 0.814;
  realtime q_time = 0.0;
  int q_time_cycle = 0;
  logic [31:0] ref_b_out [OUT_RING];
  bit tready_last = 1'b0;
  int tready_fall = -1;
  int tready_rise = -1;
  realtime irq_rise_time = 0.0;
  bit irq_seen = 1'b0;
  bit irq_last = 1'b0;
  int launch_q = 0;
  realtime launch_time = 0.0;
  bit launch_armed = 1'b0;
  realtime rst_fall_time = 0.0;
  int rst_entry = 0;
  int event_seen = EVENT_NONE;
  int start_offset [PHASES];
  int first_edges [2];

  // Follow the clk_f period and the last clk_q edge
  always @(posedge clk_f) begin
    if (f_edge_time > 0.0) f_period = $realtime - f_edge_time;
    f_edge_time = $realtime;
    if (q_edge(cycle + 1)) begin
      q_time = $realtime;
      q_time_cycle = cycle + 1;
    end
  end

  // Record path 0's band-B output and tready at each clk_q edge
  always @(negedge clk_f) begin
    if (q_edge(cycle)) begin
      ref_b_out[cycle % OUT_RING] = uc_b_tdata[31:0];
      if (tready_last && cfr_b_tready[0] !== 1'b1) tready_fall = cycle;
      if (!tready_last && cfr_b_tready[0] === 1'b1) tready_rise = cycle;
      tready_last = cfr_b_tready[0] === 1'b1;
    end
  end

  // Note each rise of irq
  always @(negedge pclk) begin
    if (irq === 1'b1 && !irq_last) begin
      irq_seen = 1'b1;
      irq_rise_time = $realtime;
    end
    irq_last = irq === 1'b1;
  end

  function automatic realtime cycle_time(input int c);
    return q_time + real'(c - q_time_cycle) * f_period;
  endfunction

  // Setup edge of each start, as an offset from the clk_q edge before it
  function automatic real phase_ns(input int index);
    return (0.25 + real'(index)) * f_period;
  endfunction

  // Expected event for rst_n falling at a time, given the window of the natural end
  // Done needs the fall less than 8.1 ns before the later end candidate, and
  // aborted more than 9.0 ns before the earlier one. The 0.01 ns covers rounding to the ps.
  function automatic int end_outcome(input realtime fall, input realtime end_first, input realtime end_last);
    if (fall > end_last - DONE_WITHIN_NS + 0.01) return EVENT_DONE;
    if (fall < end_first - ABORTED_BEYOND_NS - 0.01) return EVENT_ABORTED;
    return EVENT_EITHER;
  endfunction

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_NONE: return "none";
      EVENT_DONE: return "done";
      EVENT_ABORTED: return "aborted";
      default: return "done or aborted";
    endcase
  endfunction

  function automatic string engine_name(input int engine);
    return engine == ENGINE_CAPTURE ? "capture" : "Gram";
  endfunction

  // Wait for a pclk negedge from which an access has its setup edge at a phase of clk_q
  // The APB process drives psel on the negedge after the request, so the
  // setup edge comes 14 ns after the point where this returns.
  task automatic wait_phase(input real phase);
    real offset;
    real q_period;
    bit found;
    found = 1'b0;
    q_period = 4.0 * f_period;
    while (!found) begin
      @(negedge pclk);
      #1.0;
      offset = ($realtime + 14.0) - q_time;
      offset = offset - q_period * $floor(offset / q_period);
      if (offset > phase - 0.1 && offset < phase + 0.1) found = 1'b1;
    end
    launch_time = $realtime + 14.0;
    launch_q = q_time_cycle + 4 * int'($ceil((launch_time - q_time) / q_period));
  endtask

  // Start a run at a phase; judged starts must end with OKAY
  task automatic start_run(input int engine, input int phase, input bit judged, output bit accepted);
    logic [15:0] address;
    address = engine == ENGINE_CAPTURE ? REG_CAPTURE_START : REG_GRAM_START;
    launch_armed = 1'b0;
    wait_phase(phase_ns(phase));
    launch_armed = 1'b1;
    irq_seen = 1'b0;
    irq_status_state[engine] = 2;
    irq_status_state[engine + 4] = 2;
    if (judged) reg_write(address, 32'd1);
    else apb_call(APB_PLAIN, 1'b1, address, 32'd1);
    accepted = apb_error === 1'b0 && apb_ready === 1'b1;
    if (irq_seen && irq_rise_time < apb_end_time - PCLK_HALF) begin
      fail($sformatf("irq rose at %0t, before the %s start write ended", irq_rise_time, engine_name(engine)));
    end
  endtask

  // Assert rst_n on the clk_f negedge of cycle c and predict its clk_q edge
  task automatic rst_fall_at(input int c);
    @(negedge clk_f);
    while (cycle < c) @(negedge clk_f);
    if (cycle > c) fail($sformatf("bench: rst_n due at cycle %0d, now %0d", c, cycle));
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    quiet_irq(400.0);
    rst_entry = next_q_edge(cycle + 3) + 4;
    expect_entry = rst_entry;
  endtask

  // Cycle at which to assert rst_n so that tready falls at clk_q edge entry
  function automatic int fall_cycle(input int entry, input int skew);
    return entry - 7 - (skew % 4);
  endfunction

  // Release rst_n and wait until the sample side answers again
  task automatic rst_release();
    logic [31:0] value;
    int count;
    repeat (40) @(negedge clk_f);
    if (tready_fall != rst_entry) begin
      fail($sformatf("tready fell at cycle %0d, expected %0d", tready_fall, rst_entry));
    end
    model_out_enable = '0;
    drive_rst_n(1'b1);
    while (tready_rise < tready_fall) @(negedge clk_f);
    count = 0;
    value = '1;
    while (value[2] !== 1'b0 && count < 20) begin
      reg_read(REG_STATUS, value);
      count++;
    end
    if (value[2] !== 1'b0) fail("STATUS[2] still set after the sample side left reset");
  endtask

  // Check that IRQ_STATUS holds no run event
  task automatic expect_no_events(input string what);
    apb_what = what;
    apb_checked(1'b0, REG_IRQ_STATUS, 32'd0, 1'b0, 1'b1, 32'd0);
  endtask

  // Wait for an engine's run event, check that it is the only one, then clear it
  task automatic expect_run_event(input int engine, input int expected, input real wait_ns, input string what);
    logic [31:0] value;
    logic [31:0] later;
    logic [31:0] other;
    logic [1:0] seen;
    realtime limit;
    // Wait at most 300 ns where no event is due. A later event still fails the
    // test, because IRQ_STATUS holds it for the next read, and irq shows it at
    // once where it is enabled.
    limit = $realtime + (expected == EVENT_NONE && wait_ns > 300.0 ? 300.0 : wait_ns);
    other = 32'h33 & ~(32'h11 << engine);
    reg_read(REG_IRQ_STATUS, value);
    while (value[engine] !== 1'b1 && value[engine + 4] !== 1'b1 && $realtime < limit) begin
      pause_ns(40.0);
      reg_read(REG_IRQ_STATUS, value);
    end

    // Leave time for a second event to show, over twice the 4 pclk cycles that an event may take
    pause_ns(100.0);
    reg_read(REG_IRQ_STATUS, later);
    seen = {later[engine + 4], later[engine]};
    event_seen = seen == 2'b01 ? EVENT_DONE : (seen == 2'b10 ? EVENT_ABORTED : (seen == 2'b00 ? EVENT_NONE : -1));
    note($sformatf("%s: %s event, expected %s", what, seen == 2'b11 ? "both" : event_name(event_seen),
                   event_name(expected)));
    if ((later & ~32'h33) !== 32'd0) fail($sformatf("%s: IRQ_STATUS read %08h, reserved bits set", what, later));
    if ((later & other) !== 32'd0) begin
      fail($sformatf("%s: IRQ_STATUS read %08h, an event of the other engine", what, later));
    end
    if ((value & ~later & 32'h33) !== 32'd0) begin
      fail($sformatf("%s: IRQ_STATUS went from %08h to %08h with no clear", what, value, later));
    end
    if (seen == 2'b11) begin
      fail($sformatf("%s: both the done and the aborted event of the %s engine", what, engine_name(engine)));
    end else if (expected == EVENT_EITHER ? seen == 2'b00 : event_seen != expected) begin
      fail($sformatf("%s: %s event of the %s engine, expected %s", what, event_name(event_seen), engine_name(engine),
                     event_name(expected)));
    end

    // Clear whatever came
    irq_status_state[engine] = later[engine] ? 1 : 0;
    irq_status_state[engine + 4] = later[engine + 4] ? 1 : 0;
    if (seen != 2'b00) begin
      reg_write(REG_IRQ_STATUS, later);
      irq_status_state[engine] = 0;
      irq_status_state[engine + 4] = 0;
      quiet_irq(30.0);
    end
    expect_no_events($sformatf("IRQ_STATUS after clearing the %s event", what));
  endtask

  // Clear IRQ_STATUS & IRQ_ENABLE as a handler does, and see irq fall
  task automatic irq_handler(input logic [31:0] must_hold, input string what);
    logic [31:0] status;
    logic [31:0] enable;
    int waited;
    waited = 0;
    while (irq !== 1'b1 && waited < 600) begin
      @(negedge pclk);
      waited++;
    end
    if (irq !== 1'b1) fail($sformatf("%s: irq never rose", what));
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    if ((status & enable & must_hold) !== must_hold) begin
      fail($sformatf("%s: IRQ_STATUS %08h and IRQ_ENABLE %08h, expected %08h in both", what, status, enable, must_hold));
    end
    if ((status & (((must_hold & 32'h3) << 4) | ((must_hold >> 4) & 32'h3))) !== 32'd0) begin
      fail($sformatf("%s: IRQ_STATUS %08h holds the other event of the same engine", what, status));
    end
    reg_write(REG_IRQ_STATUS, status & enable);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0) fail($sformatf("%s: irq still high after the handler wrote %08h", what, status & enable));
    for (int b = 0; b < 6; b++) if (status[b] && enable[b]) irq_status_state[b] = 0;
    quiet_irq(30.0);
    note($sformatf("%s: handler wrote %08h, irq fell", what, status & enable));
  endtask

  // Find the capture's first clk_q edge S from the reference samples of band B
  // Reference sample n of band B is the output slot of path 0 at clk_q edge S + n.
  task automatic locate_capture_start(input int launch, output int found);
    logic [31:0] sample [8];
    int match_count;
    bit same;
    for (int n = 0; n < 8; n++) reg_read(capture_address(first_memory(1, 1'b0), n), sample[n]);
    found = -1;
    match_count = 0;
    for (int k = 0; k < 64; k++) begin
      same = 1'b1;
      for (int n = 0; n < 8; n++) if (ref_b_out[(launch + 4 * (k + n)) % OUT_RING] !== sample[n]) same = 1'b0;
      if (same) begin
        match_count++;
        found = launch + 4 * k;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("bench: %0d places in path 0's band-B output match the capture's first samples", match_count));
      found = launch + 40;
    end
  endtask

  // Capture undisturbed at a phase: exactly one done event, and the offset of S from the setup edge
  task automatic calibrate_capture(input int phase, input bit handler, input bit locate);
    bit accepted;
    int found;
    start_run(ENGINE_CAPTURE, phase, 1'b1, accepted);
    if (handler) begin
      irq_handler(32'h1, "capture done");
      expect_run_event(ENGINE_CAPTURE, EVENT_NONE, 0.0, "capture done after the handler");
    end else begin
      expect_run_event(ENGINE_CAPTURE, EVENT_DONE, 6000.0, $sformatf("undisturbed capture at phase %0d", phase));
    end
    if (locate) begin
      locate_capture_start(launch_q, found);
      start_offset[phase] = found - launch_q;
      note($sformatf("phase %0d: capture starts %0d clk_f cycles after the first clk_q edge of the start write",
                     phase, start_offset[phase]));
    end
  endtask

  // Capture start offsets at all four setup phases, once in a run
  bit offsets_known = 1'b0;

  task automatic outcome_offsets();
    if (offsets_known) return;
    note("capture start offsets at four phases; a handler takes the first done event");
    for (int phase = 0; phase < PHASES; phase++) calibrate_capture(phase, phase == 0, 1'b1);
    offsets_known = 1'b1;
  endtask

  // rst_n around a start write, from before its request to after its end
  task automatic rst_near_start(input int engine, input int phase, input int steps);
    bit accepted;
    int c;
    int edge_index;
    int first;
    string what;
    for (int step = 0; step < steps; step++) begin
      expect_no_events("IRQ_STATUS before a start");
      fork
        start_run(engine, phase, 1'b0, accepted);
        begin
          wait (launch_armed);
          c = launch_q - 2 + 5 * step + phase;
          rst_fall_at(c);
        end
      join
      // Count clk_q edges from the run's first edge, S for a capture and the edge after arrival for Gram
      first = launch_q + start_offset[phase] - (engine == ENGINE_GRAM ? 4 : 0);
      edge_index = (rst_entry + 4 - first) / 4;
      if (accepted && (edge_index == 1 || edge_index == 2)) first_edges[edge_index - 1] = 1;
      what = $sformatf("%s start at phase %0d ending with %s, rst_n %0.1f ns after its setup edge", engine_name(engine),
                       phase, accepted ? "OKAY" : "pslverr", rst_fall_time - launch_time);
      what = {what, $sformatf(" and %0.1f ns %s its end, reaching run edge %0d",
                              rst_fall_time > apb_end_time ? rst_fall_time - apb_end_time : apb_end_time - rst_fall_time,
                              rst_fall_time > apb_end_time ? "after" : "before", edge_index)};
      expect_run_event(engine, accepted ? EVENT_ABORTED : EVENT_NONE, 1500.0, what);
      rst_release();
    end
  endtask

  // Stop a run in its middle
  task automatic rst_mid_run(input int engine, input int phase, input real delay_ns);
    bit accepted;
    start_run(engine, phase, 1'b1, accepted);
    pause_ns(delay_ns);
    rst_fall_at(cycle + 2);
    expect_run_event(engine, EVENT_ABORTED, 1500.0,
                     $sformatf("%s stopped %0.0f ns after its start", engine_name(engine), delay_ns));
    rst_release();
  endtask

  // W1C of an event's bit in the cycle in which the event is set
  task automatic clear_against_event(input int phase);
    bit accepted;
    logic [31:0] value;
    realtime setup;
    realtime event_from_launch;
    int abort_after;
    abort_after = 200;

    // Find the event's pclk edge from a run with no clear
    start_run(ENGINE_CAPTURE, phase, 1'b1, accepted);
    rst_fall_at(launch_q + abort_after);
    irq_handler(32'h10, "capture aborted");
    event_from_launch = irq_rise_time - PCLK_HALF - launch_time;
    rst_release();
    note($sformatf("irq rose %0.1f ns after the setup edge of the start", event_from_launch));

    // Repeat with a W1C of bit 4 whose setup edge steps across that edge
    for (int shift = -4; shift <= 1; shift++) begin
      expect_no_events("IRQ_STATUS before a start");
      start_run(ENGINE_CAPTURE, phase, 1'b1, accepted);
      rst_fall_at(launch_q + abort_after);
      setup = launch_time + event_from_launch + 10.0 * real'(shift);
      @(negedge pclk);
      while ($realtime + 15.0 < setup - 0.5) @(negedge pclk);
      #1.0;
      reg_write(REG_IRQ_STATUS, 32'h10);
      while ($realtime < launch_time + event_from_launch + 30.0) @(negedge pclk);
      reg_read(REG_IRQ_STATUS, value);
      if (value[4] !== 1'b1 && !irq_seen) begin
        fail($sformatf("W1C with its setup edge %0.1f ns from the irq rise: the aborted event was lost",
                       setup - (launch_time + event_from_launch)));
      end
      if (value[0] !== 1'b0) fail("a capture stopped by rst_n set the done event");
      note($sformatf("W1C setup edge %0.1f ns from the irq rise: IRQ_STATUS %08h, irq %s",
                     setup - (launch_time + event_from_launch), value, irq_seen ? "rose" : "stayed low"));
      if (value[4] === 1'b1) reg_write(REG_IRQ_STATUS, 32'h10);
      irq_status_state[0] = 0;
      irq_status_state[4] = 0;
      quiet_irq(30.0);
      rst_release();
    end
  endtask

  // 9: rst_n before, at and just after the start of runs, in their middle, and the refused starts
  task automatic test_run_abort();
    bit accepted;
    logic [31:0] value;
    realtime released;
    capture_state = 2;
    gram_state = 2;

    note("IRQ_ENABLE and IRQ_STATUS widths");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    model_irq_enable = 6'h3F;
    quiet_irq(30.0);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE width");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_no_events("IRQ_STATUS after writing ones");
    set_irq_enable(6'h33);

    outcome_offsets();
    set_fb_offsets(0, 0, 0);

    // Skip the lane model from here on, to keep the run short
    checks_on = 1'b0;

    for (int engine = 0; engine < 2; engine++) begin
      first_edges[0] = 0;
      first_edges[1] = 0;
      for (int phase = 0; phase < 4; phase += 2) begin
        note($sformatf("rst_n around a %s start write, phase %0d", engine_name(engine), phase));
        rst_near_start(engine, phase, 15);
      end
      if (first_edges[0] == 0 || first_edges[1] == 0) begin
        fail($sformatf("bench: no OKAY %s start write had rst_n reach the run's first or second clk_q edge",
                       engine_name(engine)));
      end
    end

    note("rst_n in the middle of runs");
    rst_mid_run(ENGINE_CAPTURE, 1, 1700.0);
    rst_mid_run(ENGINE_GRAM, 3, 5000.0);

    note("handler after an aborted event of each engine");
    start_run(ENGINE_GRAM, 1, 1'b1, accepted);
    rst_fall_at(launch_q + 400);
    irq_handler(32'h20, "Gram aborted");
    rst_release();
    start_run(ENGINE_CAPTURE, 3, 1'b1, accepted);
    rst_fall_at(launch_q + 100);
    irq_handler(32'h10, "capture aborted");
    rst_release();

    note("starts refused in reset, and starts with bit 0 clear");
    rst_fall_at(cycle + 2);
    repeat (30) @(negedge pclk);
    reg_write_error(REG_CAPTURE_START, 32'd1);
    reg_write_error(REG_GRAM_START, 32'd1);
    rst_release();
    reg_write(REG_CAPTURE_START, 32'd0);
    reg_write(REG_GRAM_START, 32'hFFFF_FFFE);
    pause_ns(1000.0);
    expect_no_events("IRQ_STATUS after refused starts and starts with bit 0 clear");
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS %08h: a start with bit 0 clear or in reset ran", value));

    note("start writes refused while a capture runs");
    start_run(ENGINE_CAPTURE, 0, 1'b1, accepted);
    reg_write_error(REG_CAPTURE_START, 32'd1);
    reg_write_error(REG_GRAM_START, 32'd1);
    rst_fall_at(cycle + 200);
    expect_run_event(ENGINE_CAPTURE, EVENT_ABORTED, 1500.0, "capture stopped after refused starts");
    rst_release();

    note("start in the first pclk cycle after the sample side leaves reset");
    for (int engine = 0; engine < 2; engine++) begin
      rst_fall_at(cycle + 2);
      repeat (40) @(negedge clk_f);
      model_out_enable = '0;
      drive_rst_n(1'b1);
      while (tready_rise < tready_fall) @(negedge clk_f);
      released = $realtime;
      irq_status_state[engine] = 2;
      irq_status_state[engine + 4] = 2;
      apb_call(APB_PLAIN, 1'b1, engine == ENGINE_CAPTURE ? REG_CAPTURE_START : REG_GRAM_START, 32'd1);
      accepted = apb_error === 1'b0;
      note($sformatf("%s start just after rst_n ended with %s", engine_name(engine), accepted ? "OKAY" : "pslverr"));
      if (accepted) begin
        if (engine == ENGINE_GRAM) rst_fall_at(cycle + 400);
        expect_run_event(engine, engine == ENGINE_GRAM ? EVENT_ABORTED : EVENT_DONE, 6000.0,
                         $sformatf("%s start just after rst_n", engine_name(engine)));
        if (engine == ENGINE_GRAM) rst_release();
      end else begin
        while ($realtime < released + 8.0 * 2.0 * PCLK_HALF) @(negedge pclk);
        reg_read(REG_STATUS, value);
        if (value[2] !== 1'b0) fail("STATUS[2] still set 8 pclk cycles after the sample side left reset");
        expect_run_event(engine, EVENT_NONE, 1500.0, $sformatf("refused %s start just after rst_n", engine_name(engine)));
      end
    end

    note("capture started right after the sample side answers again");
    calibrate_capture(1, 1'b0, 1'b0);

    note("W1C of the aborted bit in the cycle of the event");
    clear_against_event(2);
    set_irq_enable(6'h00);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS at the end");
  endtask

  function automatic string end_edge_name(input int step);
    return $sformatf("E%s%0d", step < 0 ? "-" : "+", step < 0 ? -step : step);
  endfunction

  // rst_n reaching the engine at clk_q edge E + k - 1, where E is the earlier end candidate
  task automatic rst_at_end(input int engine, input int phase, input int k, input int end_cycle, input bit handler);
    int expected;
    realtime end_first;
    realtime end_last;
    rst_fall_at(fall_cycle(end_cycle + 4 * k - 4, phase + k + 4));
    end_first = cycle_time(end_cycle);
    end_last = cycle_time(end_cycle + 4);
    expected = end_outcome(rst_fall_time, end_first, end_last);
    if (handler && expected == EVENT_DONE) begin
      irq_handler(32'h1 << engine, $sformatf("%s done, rst_n %0.2f ns before its end", engine_name(engine),
                                             end_first - rst_fall_time));
      expect_no_events("IRQ_STATUS after the handler");
    end else begin
      expect_run_event(engine, expected, 2000.0,
                       $sformatf("%s at phase %0d, rst_n %0.2f ns before its end (clk_q edge %s)", engine_name(engine),
                                 phase, end_first - rst_fall_time, end_edge_name(k - 1)));
    end
    rst_release();
  endtask

  // 10: rst_n around the natural end of a capture, presetn alone and both resets in a capture
  task automatic test_run_end();
    bit accepted;
    int end_cycle;
    logic [31:0] value;
    capture_state = 2;
    gram_state = 2;
    set_irq_enable(6'h33);

    outcome_offsets();
    set_fb_offsets(0, 0, 0);
    checks_on = 1'b0;

    // The last band-B reference slot is S + 1023, so busy falls at S + 1024 or one clk_q edge later.
    // Step k puts the reset k - 1 clk_q edges after S + 1024.
    for (int k = 0; k <= 3; k++) begin
      for (int index = 0; index < 3; index++) begin
        int phase;
        phase = index == 2 ? 3 : index;
        expect_no_events("IRQ_STATUS before a start");
        start_run(ENGINE_CAPTURE, phase, 1'b1, accepted);
        end_cycle = launch_q + start_offset[phase] + 4 * CAPTURE_EDGES;
        rst_at_end(ENGINE_CAPTURE, phase, k, end_cycle, 1'b0);
      end
    end

    note("presetn alone in a capture");
    start_run(ENGINE_CAPTURE, 0, 1'b1, accepted);
    pause_ns(1000.0);
    @(negedge pclk);
    presetn = 1'b0;
    model_irq_enable = '0;
    for (int b = 0; b < 6; b++) irq_status_state[b] = 0;
    model_coef_addr = '0;
    model_coef_paths = '0;
    quiet_irq(1000.0);
    repeat (5) @(negedge pclk);
    presetn_release_with_read(REG_IRQ_STATUS, 32'd0);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail("the capture stopped with presetn");
    while (value[0] !== 1'b0) reg_read(REG_STATUS, value);
    pause_ns(500.0);
    expect_no_events("IRQ_STATUS after a capture that presetn cut");
    set_irq_enable(6'h33);
    calibrate_capture(2, 1'b0, 1'b0);

    note("both resets in a capture");
    start_run(ENGINE_CAPTURE, 2, 1'b1, accepted);
    pause_ns(1000.0);
    @(negedge pclk);
    presetn = 1'b0;
    model_irq_enable = '0;
    for (int b = 0; b < 6; b++) irq_status_state[b] = 0;
    quiet_irq(1000.0);
    rst_fall_at(cycle + 1);
    repeat (6) @(negedge pclk);
    presetn_release_with_read(REG_IRQ_ENABLE, 32'd0);
    rst_release();
    pause_ns(500.0);
    expect_no_events("IRQ_STATUS after both resets in a capture");
    set_irq_enable(6'h33);
    calibrate_capture(3, 1'b0, 1'b0);
    set_irq_enable(6'h00);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS at the end");
  endtask

  // rst_n reaching the Gram engine at clk_q edge E + step of the run's natural end E
  // E is the start request's arrival edge, two clk_q edges before the capture
  // start S found at the same setup phase, plus GRAM_CYCLES clk_h cycles.
  // The reset reaches the engine at the edge where tready falls, which
  // rst_release checks, so the run is done exactly when step is above zero.
  task automatic gram_end_at(input int step, input int phase, input int length, input bit handler);
    bit accepted;
    int end_edge;
    int expected;
    string what;
    expect_no_events("IRQ_STATUS before a Gram start");
    start_run(ENGINE_GRAM, phase, 1'b1, accepted);
    end_edge = launch_q + start_offset[phase] - 8 + 2 * length;
    while ($realtime < cycle_time(end_edge) - 400.0) pause_ns(200.0);
    rst_fall_at(fall_cycle(end_edge + 4 * step, phase + step + 4));
    expected = step > 0 ? EVENT_DONE : EVENT_ABORTED;
    what = $sformatf("Gram at phase %0d, rst_n %0.2f ns before E, reaching clk_q edge %s", phase,
                     cycle_time(end_edge) - rst_fall_time, end_edge_name(step));
    if (rst_entry != end_edge + 4 * step) fail($sformatf("bench: %s predicted at clk_f cycle %0d", what, rst_entry));
    if (handler && expected == EVENT_DONE) begin
      irq_handler(32'h2, what);
      expect_no_events("IRQ_STATUS after the handler");
    end else begin
      expect_run_event(ENGINE_GRAM, expected, 2000.0, what);
    end
    rst_release();
  endtask

  // rst_n around the natural end of Gram runs
  // Each point takes a whole Gram run of about 134 us, so a plain run takes
  // E+1 alone, at phase 2 with a handler. Add +gram_end=full to step the reset
  // from E-1 to E+2 at phases 0, 1 and 3.
  task automatic gram_end_probe(input int length);
    bit full;
    int phases [3] = '{0, 1, 3};
    full = $test$plusargs("gram_end=full");
    capture_state = 2;
    gram_state = 2;

    note("capture start offsets, with path 0 as the reference");
    reg_write(REG_REF_SELECT, 32'd0);
    set_irq_enable(6'h33);
    if (full) begin
      foreach (phases[index]) calibrate_capture(phases[index], 1'b0, 1'b1);
    end else begin
      calibrate_capture(2, 1'b0, 1'b1);
    end

    if (full) begin
      for (int step = -1; step <= 2; step++) begin
        foreach (phases[index]) begin
          note($sformatf("Gram run with rst_n at %s, phase %0d", end_edge_name(step), phases[index]));
          gram_end_at(step, phases[index], length, step == 1 && index == 0);
        end
      end
    end else begin
      note("Gram run with rst_n at E+1, phase 2; a handler takes the done event");
      gram_end_at(1, 2, length, 1'b1);
    end
    set_irq_enable(6'h00);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS at the end");
  endtask

  // Back-to-back starts
  localparam int CHAIN_LINKS = 6;
  real start_write_ns = 100.0;

  // Offset of a setup edge from the clk_q edge before it
  function automatic real setup_phase(input realtime setup);
    real q_period;
    real offset;
    q_period = 4.0 * f_period;
    offset = setup - q_time;
    return offset - q_period * $floor(offset / q_period);
  endfunction

  // The start offsets are measured at phases 0 and 3, so they hold for the phases between
  function automatic bit phase_covered(input real offset);
    return offset > phase_ns(0) - 0.1 && offset < phase_ns(3) + 0.1;
  endfunction

  // clk_q edge at which a start write with this setup edge is carried out
  function automatic int arrival_edge(input realtime setup);
    int first;
    first = q_time_cycle + 4 * int'($ceil((setup - q_time) / (4.0 * f_period)));
    return first + start_offset[0] - 8;
  endfunction

  // Setup edge of the first write from a setup edge on that reaches the target with a known arrival edge
  function automatic realtime aimed_setup(input realtime setup, input int target);
    realtime aimed;
    int steps;
    aimed = setup;
    steps = 0;
    while (!(phase_covered(setup_phase(aimed)) && arrival_edge(aimed) >= target) && steps < 1000) begin
      aimed += 2.0 * PCLK_HALF;
      steps++;
    end
    return aimed;
  endfunction

  // Write a start until one ends with OKAY
  // Writes that must be refused fill the time before the write aimed at the
  // target. That write waits for a setup phase whose arrival edge is known,
  // and so does every write after a refused one at the target. With no
  // target, every write follows the one before at once.
  task automatic start_until_okay(input int engine, input int target, input int end_first, input int end_last,
                                  output int arrival, output real phase, output int refused, output int last_refused);
    logic [15:0] address;
    realtime setup;
    realtime called;
    realtime limit;
    int arrival_high;
    bit covered;
    bit launch;
    bit okay;
    address = engine == ENGINE_CAPTURE ? REG_CAPTURE_START : REG_GRAM_START;
    limit = $realtime + 5000.0;
    refused = 0;
    last_refused = -1;
    okay = 1'b0;
    arrival = -1;
    phase = 0.0;
    while (!okay && $realtime < limit) begin
      @(negedge pclk);
      #1.0;
      setup = $realtime + 14.0;
      phase = setup_phase(setup);
      covered = phase_covered(phase);
      arrival = arrival_edge(setup);
      launch = 1'b1;
      if (target != FOREVER && !(covered && arrival >= target)) begin
        launch = setup + start_write_ns + 10.0 < aimed_setup(setup, target) + 0.5;
      end
      if (launch) begin
        called = $realtime;
        apb_call(APB_PLAIN, 1'b1, address, 32'd1);
        if ($realtime - called > start_write_ns) start_write_ns = $realtime - called;
        okay = apb_error === 1'b0 && apb_ready === 1'b1;
        arrival_high = covered ? arrival : arrival + 4;

        // Judge the write against the run's end
        if (okay && arrival_high <= end_first) begin
          fail($sformatf("%s start arriving at clk_q edge %0d ended with OKAY, but the run ends at edge %0d or later",
                         engine_name(engine), arrival_high, end_first));
        end
        if (!okay && apb_error !== 1'b1) fail($sformatf("%s start write ended without pready", engine_name(engine)));
        if (!okay) begin
          refused++;
          last_refused = covered ? arrival : -1;
        end
        if (!okay && arrival > end_last) begin
          fail($sformatf("%s start arriving at clk_q edge %0d ended with pslverr, after the run's end at edge %0d",
                         engine_name(engine), arrival, end_last));
        end
      end
    end
    if (!okay) fail($sformatf("no %s start write ended with OKAY", engine_name(engine)));
  endtask

  // Name an edge after the earlier end candidate E, for the notes
  function automatic string edge_name(input int edge_cycle, input int end_first);
    if (edge_cycle < 0) return "an edge of unknown phase";
    if (edge_cycle < end_first) return $sformatf("E-%0d", (end_first - edge_cycle) / 4);
    return $sformatf("E+%0d", (edge_cycle - end_first) / 4);
  endfunction

  // Take the event of a run that ended, as a handler does
  task automatic take_end_event(input int engine, input realtime limit, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    expected = 32'h1 << engine;
    while (irq !== 1'b1 && $realtime < limit) @(negedge pclk);
    if (irq !== 1'b1) fail($sformatf("%s: irq still low at %0t", what, limit));
    reg_read(REG_IRQ_STATUS, status);
    if (status !== expected) begin
      fail($sformatf("%s: IRQ_STATUS read %08h, expected %08h (one %s done event)", what, status, expected,
                     engine_name(engine)));
    end
    reg_write(REG_IRQ_STATUS, status & 32'h33);
    irq_status_state[engine] = 0;
    irq_status_state[engine + 4] = 0;
    quiet_irq(30.0);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0) fail($sformatf("%s: irq still high after the handler", what));
  endtask

  // 12: starts written as soon as the engine's run ends, for a chain of captures and for a Gram run
  task automatic test_run_back_to_back();
    bit accepted;
    int arrival;
    int end_first;
    int end_last;
    int refused;
    int last_refused;
    int found;
    real phase;
    realtime called;
    capture_state = 2;
    gram_state = 2;
    set_irq_enable(6'h33);

    // Delay the feedback by two clk_q edges in every band. This moves the end
    // of each capture so that the edge after it can be reached from a pclk edge.
    set_fb_offsets(4, 2, 2);

    outcome_offsets();
    if (start_offset[0] != start_offset[3]) begin
      fail($sformatf("bench: capture start offsets %0d and %0d differ between phases 0 and 3", start_offset[0],
                     start_offset[3]));
    end

    // Time a sample-side write that does nothing
    @(negedge pclk);
    #1.0;
    called = $realtime;
    reg_write(REG_CAPTURE_START, 32'd0);
    start_write_ns = $realtime - called;
    note($sformatf("a start write takes %0.1f ns", start_write_ns));

    note($sformatf("chain of %0d captures, each started at the end of the one before", CHAIN_LINKS + 1));
    start_run(ENGINE_CAPTURE, 3, 1'b1, accepted);
    arrival = launch_q + start_offset[3] - 8;
    for (int link = 0; link < CHAIN_LINKS; link++) begin
      end_first = arrival + 8 + 4 * (CAPTURE_EDGES + 2);
      end_last = end_first + 4;
      expect_no_events("IRQ_STATUS during a capture of the chain");
      while ($realtime < cycle_time(end_last) - 300.0) pause_ns(100.0);
      irq_status_state[0] = 2;
      irq_status_state[4] = 2;
      start_until_okay(ENGINE_CAPTURE, end_last, end_first, end_last, arrival, phase, refused, last_refused);
      note($sformatf("link %0d: %0d starts refused, the last at %s, then one taken at %s (setup %0.2f ns after clk_q)",
                     link, refused, edge_name(last_refused, end_first), edge_name(arrival, end_first), phase));
      if (refused == 0) fail($sformatf("link %0d: no start write was refused before the end", link));

      // The first run's event comes after the second start is taken, so clear it only now
      take_end_event(ENGINE_CAPTURE, cycle_time(end_last + 4) + 60.0, $sformatf("capture %0d of the chain", link));
    end

    note("last capture of the chain, and its start edge");
    irq_status_state[0] = 2;
    irq_status_state[4] = 2;
    expect_run_event(ENGINE_CAPTURE, EVENT_DONE, 6000.0, "last capture of the chain");
    locate_capture_start(arrival + 8 - 64, found);
    if (found != arrival + 8) begin
      fail($sformatf("last capture of the chain started at clk_f cycle %0d, expected %0d", found, arrival + 8));
    end
    checks_on = 1'b0;

    note("Gram run, with GRAM_START written from just before its end until one is taken");
    start_run(ENGINE_GRAM, 0, 1'b1, accepted);
    end_first = launch_q + start_offset[0] - 8 + 2 * gram_accumulate;
    end_last = end_first + 2 * GRAM_OVERHEAD_LIMIT + 4;
    while ($realtime < cycle_time(end_first) - 1250.0) pause_ns(1000.0);
    while ($realtime < cycle_time(end_first) - 250.0) @(negedge pclk);
    irq_status_state[1] = 2;
    irq_status_state[5] = 2;
    start_until_okay(ENGINE_GRAM, FOREVER, end_first, end_last, arrival, phase, refused, last_refused);
    note($sformatf("%0d Gram starts refused, the last at edge %0d, then one taken at edge %0d, %0d edges later",
                   refused, last_refused, arrival, (arrival - last_refused) / 4));
    if (refused == 0) fail("no Gram start write was refused before the end");
    take_end_event(ENGINE_GRAM, $realtime + 60.0, "first Gram run");

    note("second Gram run stopped by rst_n");
    pause_ns(200.0);
    irq_status_state[1] = 2;
    irq_status_state[5] = 2;
    rst_fall_at(cycle + 2);
    expect_run_event(ENGINE_GRAM, EVENT_ABORTED, 1500.0, "second Gram run");
    rst_release();

    // A delay of three edges puts the earlier end candidate on a reachable
    // edge. A start that arrives there must be refused, whichever candidate is the end.
    note("capture with a start aimed at its end edge, then a second one stopped by rst_n");
    set_fb_offsets(6, 3, 3);
    start_run(ENGINE_CAPTURE, 3, 1'b1, accepted);
    end_first = launch_q + start_offset[3] + 4 * (CAPTURE_EDGES + 3);
    end_last = end_first + 4;
    while ($realtime < cycle_time(end_last) - 300.0) pause_ns(100.0);
    irq_status_state[0] = 2;
    irq_status_state[4] = 2;
    start_until_okay(ENGINE_CAPTURE, end_first, end_first, end_last, arrival, phase, refused, last_refused);
    note($sformatf("%0d starts refused, the last at %s, then one taken at %s (setup %0.2f ns after clk_q)", refused,
                   edge_name(last_refused, end_first), edge_name(arrival, end_first), phase));
    if (last_refused != end_first) note("bench: no start reached the earlier end candidate");
    take_end_event(ENGINE_CAPTURE, cycle_time(end_last + 4) + 60.0, "capture before the stopped one");
    irq_status_state[0] = 2;
    irq_status_state[4] = 2;
    rst_fall_at(cycle + 2);
    expect_run_event(ENGINE_CAPTURE, EVENT_ABORTED, 1500.0, "capture stopped just after a back-to-back start");
    rst_release();

    set_irq_enable(6'h00);
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS at the end");
  endtask

  // 13: feedback looped from one path's outputs, captured at the loop delay
  task automatic loop_capture(input int delay);
    logic [31:0] feedback_word [PAIRING_SAMPLES];
    logic [31:0] reference_word [PAIRING_SAMPLES];
    int sample [PAIRING_SAMPLES];
    int differ;
    int nonzero;
    int shift;
    int band_delay;
    bit same;
    string band;
    string moved;
    ref_path = LOOP_PATH;
    loop_delay = '{2 * delay, delay, delay};
    note($sformatf("path %0d looped back with %0d band-B slots of delay, FB_OFFSET_A/B/C %0d/%0d/%0d", LOOP_PATH,
                   delay, 2 * delay, delay, delay));
    reg_write(REG_REF_SELECT, LOOP_PATH);
    set_fb_offsets(2 * delay, delay, delay);
    repeat (200) @(negedge clk_f);

    start_capture();
    wait_capture_done();
    reg_expect(REG_IRQ_STATUS, 32'd1, "IRQ_STATUS after the capture");
    reg_write(REG_IRQ_STATUS, 32'd1);
    irq_status_state[0] = 0;
    quiet_irq(30.0);

    // Read the head and the tail of the first memory of each band
    for (int k = 0; k < PAIRING_SAMPLES; k++) sample[k] = k < PAIRING_HEAD ? k : 512 - PAIRING_SAMPLES + k;
    for (int b = 0; b < band_count; b++) begin
      band = b == 0 ? "A" : (b == 1 ? "B" : "C");
      band_delay = b == 0 ? 2 * delay : delay;
      for (int k = 0; k < PAIRING_SAMPLES; k++) begin
        reg_read(capture_address(first_memory(b, 1'b1), sample[k]), feedback_word[k]);
        reg_read(capture_address(first_memory(b, 1'b0), sample[k]), reference_word[k]);
      end
      differ = 0;
      nonzero = 0;
      for (int k = 0; k < PAIRING_SAMPLES; k++) begin
        if (reference_word[k] !== 32'd0) nonzero++;
        if (feedback_word[k] !== reference_word[k]) begin
          differ++;
          if (differ <= 3) begin
            note($sformatf("band %s sample %0d: feedback %08h, reference %08h", band, sample[k], feedback_word[k],
                           reference_word[k]));
          end
        end
      end
      if (nonzero < PAIRING_HEAD) begin
        fail($sformatf("band %s: only %0d of %0d reference samples are not zero", band, nonzero, PAIRING_SAMPLES));
      end
      if (differ == 0) begin
        note($sformatf("band %s: feedback equals reference in all %0d samples read", band, PAIRING_SAMPLES));
        continue;
      end

      // Name the shift that would pair the head, for the report
      shift = 0;
      for (int candidate = -3; candidate <= 3 && shift == 0; candidate++) begin
        if (candidate == 0) continue;
        same = 1'b1;
        for (int k = 3; k < PAIRING_HEAD - 3; k++) begin
          if (feedback_word[k] !== reference_word[k - candidate]) same = 1'b0;
        end
        if (same) shift = candidate;
      end
      moved = "";
      if (shift != 0) begin
        moved = $sformatf(" (feedback sample n holds reference sample n%s%0d)", shift > 0 ? "-" : "+",
                          shift > 0 ? shift : -shift);
      end
      fail($sformatf("band %s, loop of %0d slots at FB_OFFSET %0d: %0d of %0d feedback samples off the reference%s",
                     band, band_delay, band_delay, differ, PAIRING_SAMPLES, moved));
    end
  endtask

  task automatic test_loop_pairing();
    loop_capture(0);
    loop_capture(LOOP_DELAY);
    reg_write(REG_REF_SELECT, 32'd0);
    final_checks();
  endtask

  // Longest gap between changes of path 0's band-B output, which moves on every clk_q edge
  int gap_last = 0;
  int gap_longest = 0;
  logic [31:0] gap_data = '0;

  always @(negedge clk_f) begin
    if (uc_b_tdata[31:0] !== gap_data) begin
      if (cycle - gap_last > gap_longest) gap_longest = cycle - gap_last;
      gap_last = cycle;
      gap_data = uc_b_tdata[31:0];
    end
  end

  // Pulse sync so that the next clk_q gap grows by a number of clk_f cycles, 0 to 3
  task automatic phase_sync(input int lengthen);
    int t0;
    @(negedge clk_f);
    while ((cycle + 2 + 7 - q_phase + 8) % 4 != lengthen) @(negedge clk_f);
    gap_longest = 0;
    pulse_sync(0, t0);
    if (lengthen != 0) begin
      for (int s = 0; s < slip_count; s++) begin
        if (slip_state[s] != 1) begin
          slip_state[s] = 1;
          slip_first[s] = t0 + 16;
          slip_first_time[s] = $realtime + 20.0;
        end
      end
    end
    repeat (100) @(negedge clk_f);
    note($sformatf("sync at cycle %0d, longest clk_q gap after it %0d clk_f cycles", t0, gap_longest));
    if (gap_longest != 4 + lengthen) begin
      fail($sformatf("bench: sync at cycle %0d gave a clk_q gap of %0d clk_f cycles, expected %0d", t0, gap_longest,
                     4 + lengthen));
    end
  endtask

  // One Gram run with six syncs spread over it, against the model
  // At depth 1 the syncs at 10, 35 and 60 us fall in band A, 75 and 90 us
  // in band B and 115 us in band C. A gap of 6 or 7 clk_f cycles holds three
  // clk_h edges, and 5 only two, so every band gets at least one of 6 or 7.
  task automatic gram_with_syncs(input int block, input bit moved);
    int lengthen [PHASE_SYNCS] = '{1, 2, 3, 3, 1, 2};
    real sync_us [PHASE_SYNCS] = '{10.0, 35.0, 60.0, 75.0, 90.0, 115.0};
    logic [31:0] value;
    int cycles;
    string what;
    realtime started;
    what = moved ? "Gram run with syncs at new phases" : "Gram run with syncs at the current phase";
    note(what);
    irq_status_state[1] = 2;
    gram_state = 1;
    gram_begin = $realtime;
    started = $realtime;
    reg_write(REG_GRAM_START, 32'd1);
    gram_end = apb_end_time;

    for (int k = 0; k < PHASE_SYNCS; k++) begin
      while ($realtime < started + 1000.0 * sync_us[k]) pause_ns(500.0);
      phase_sync(moved ? lengthen[k] : 0);
    end

    value = '1;
    while (value[1] !== 1'b0 && $realtime < gram_begin + 1.5 * gram_max_ns) begin
      pause_ns(2000.0);
      read_status(value);
    end
    if (value[1] !== 1'b0) fail($sformatf("%s never finished", what));
    note($sformatf("%s done after %0.1f us", what, ($realtime - started) / 1000.0));
    gram_state = 2;
    irq_status_state[1] = 1;
    quiet_irq(60.0);
    pause_ns(100.0);
    reg_expect(REG_IRQ_STATUS, 32'd2, $sformatf("IRQ_STATUS after the %s", what));
    reg_write(REG_IRQ_STATUS, 32'd2);
    irq_status_state[1] = 0;
    quiet_irq(30.0);
    check_gram_cycles(cycles);
    check_gram_window(block, what);
  endtask

  // 14: Gram runs over one capture, with syncs at the current phase and then at new ones
  task automatic test_gram_phase();
    int block;
    capture_burst();
    block = gram_block();

    // The paths' outputs are not modelled across a sync at a new phase, so the lane checks end here
    final_checks();
    checks_on = 1'b0;
    gram_with_syncs(block, 1'b0);
    reg_expect(REG_SLIP, 32'd0, "SLIP after syncs at the current phase");
    gram_with_syncs(block, 1'b1);
    reg_expect(REG_SLIP, 32'h0000_01FF, "SLIP after syncs at new phases");
    slip_clear(9'h1FF);
    reg_expect(REG_SLIP, 32'd0, "SLIP after W1C");
    set_irq_enable(4'h0);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold the design's own assertions until reset has acted, because a
    // netlist run may start every register at any value
    $assertoff;
    #0.1;
    load_vectors();
    note($sformatf("MEMORY_DEPTH %0d, clk_f period %0.6f ns", depth, period_ns));

    // Tests that share a run must use the same streams
    foreach (tests[i]) begin
      if (path_kind_of(tests[i]) != path_kind_of(tests[0]) || ref_kind_of(tests[i]) != ref_kind_of(tests[0])
          || (i > 0 && tests[i] == "apb_resets")) begin
        fail($sformatf("bench: test %s cannot follow %s in one run", tests[i], tests[0]));
        finish_run();
      end
    end
    bring_up(path_kind_of(tests[0]), ref_kind_of(tests[0]));
    $asserton;
    if (tests[0] != "apb_resets") standard_start();

    foreach (tests[i]) begin
      current_test = tests[i];
      note("test starts");
      case (tests[i])
        "workload": test_workload();
        "commit": test_commit();
        "apb_resets": test_apb_resets();
        "rst_traffic": test_rst_traffic();
        "capture": test_capture();
        "saturation": test_saturation();
        "sync_slip": test_sync_slip();
        "collisions": test_collisions();
        "run_abort": test_run_abort();
        "run_end": test_run_end();
        "run_back_to_back": test_run_back_to_back();
        "loop_pairing": test_loop_pairing();
        "gram_phase": test_gram_phase();
        default: fail($sformatf("unknown test '%s'", tests[i]));
      endcase
    end
    current_test = "";
    note($sformatf("done, %0d output samples compared", compared));
    finish_run();
  end

endmodule

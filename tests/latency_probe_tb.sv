// Interface latency probe
`timescale 1ns / 1ps

module latency_probe_tb;

  // Interface limits
  localparam int SAT_LIMIT = 9;
  localparam int SAT_STEADY_LIMIT = 6;
  localparam int IRQ_REGISTER_LIMIT = 1;
  localparam int IRQ_FLAG_LIMIT = 5;
  localparam int APB_WAIT_LIMIT = 12;
  localparam int CAPTURE_END_LIMIT = 2;
  localparam int BUSY_LIMIT = 3;

  // Watch windows
  localparam int SAT_WATCH = 200;
  localparam int DIRECTED_WATCH = 160;
  localparam int MOVE_WINDOW = 100;
  localparam int IRQ_WATCH = 40;
  localparam int APB_WATCH = 200;

  // Figures
  localparam int SAT_STEADY = 0;
  localparam int SAT_MOVED = 3;
  localparam int SAT_LOST = 6;
  localparam int IRQ_REGISTER = 7;
  localparam int IRQ_FLAG = 8;
  localparam int IRQ_NEAR_FLAG = 9;
  localparam int APB_WAIT = 10;
  localparam int CAPTURE_END = 11;
  localparam int BUSY_FALL = 12;
  localparam int STATUS_LATE = 14;
  localparam int BUSY_DURING_RUN = 16;
  localparam int FIGURES = 17;

  // Register map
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

  // Ports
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
    .clk_f(clk_f), .sync(sync), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(scan_in), .scan_out(scan_out),
    .cfr_a_tdata(cfr_a_tdata), .cfr_a_tvalid(cfr_a_tvalid), .cfr_a_tready(cfr_a_tready),
    .cfr_b_tdata(cfr_b_tdata), .cfr_b_tvalid(cfr_b_tvalid), .cfr_b_tready(cfr_b_tready),
    .cfr_c_tdata(cfr_c_tdata), .cfr_c_tvalid(cfr_c_tvalid), .cfr_c_tready(cfr_c_tready),
    .uc_a_tdata(uc_a_tdata), .uc_a_tvalid(uc_a_tvalid), .uc_b_tdata(uc_b_tdata), .uc_b_tvalid(uc_b_tvalid),
    .uc_c_tdata(uc_c_tdata), .uc_c_tvalid(uc_c_tvalid),
    .fb_a_tdata(fb_a_tdata), .fb_a_tvalid(fb_a_tvalid), .fb_a_tready(fb_a_tready),
    .fb_b_tdata(fb_b_tdata), .fb_b_tvalid(fb_b_tvalid), .fb_b_tready(fb_b_tready),
    .fb_c_tdata(fb_c_tdata), .fb_c_tvalid(fb_c_tvalid), .fb_c_tready(fb_c_tready),
    .pclk(pclk), .presetn(presetn), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .irq(irq)
  );

  // Run settings
  real clk_half = 0.406901;
  real pclk_half = 5.0;
  real pclk_start = 3.1;
  int rounds = 40;
  int gram_runs = 0;
  bit directed = 1'b0;
  string label = "run";

  // Figure table
  string figure_name [FIGURES];
  string figure_unit [FIGURES];
  real figure_limit [FIGURES];
  bit figure_counted [FIGURES];
  real figure_worst [FIGURES];
  int figure_cases [FIGURES];
  string figure_where [FIGURES];
  int misses = 0;
  int faults = 0;
  string first_miss = "";

  function automatic string value_text(input int figure, input real value);
    if (figure == STATUS_LATE || figure == STATUS_LATE + 1) return $sformatf("%0.2f", value);
    return $sformatf("%0d", int'(value));
  endfunction

  function automatic void define_figure(input int figure, input string name, input string unit, input real limit,
                                        input bit counted);
    figure_name[figure] = name;
    figure_unit[figure] = unit;
    figure_limit[figure] = limit;
    figure_counted[figure] = counted;
    figure_worst[figure] = counted ? 0.0 : -1.0;
    figure_cases[figure] = 0;
    figure_where[figure] = "";
  endfunction

  function automatic void define_figures();
    for (int band = 0; band < 3; band++) begin
      define_figure(SAT_STEADY + band, {"SAT band ", band_name(band), ", no sync at a new phase"}, "clk_f", SAT_STEADY_LIMIT, 1'b0);
      define_figure(SAT_MOVED + band, {"SAT band ", band_name(band), ", sync at a new phase"}, "clk_f", SAT_LIMIT, 1'b0);
    end
    define_figure(SAT_LOST, "SAT flags lost", "flags", 0, 1'b1);
    define_figure(IRQ_REGISTER, "irq after IRQ_STATUS or IRQ_ENABLE", "pclk", IRQ_REGISTER_LIMIT, 1'b0);
    define_figure(IRQ_FLAG, "irq after SAT or SLIP", "pclk", IRQ_FLAG_LIMIT, 1'b0);
    define_figure(IRQ_NEAR_FLAG, "irq after a pclk register near a SAT or SLIP change", "pclk", IRQ_FLAG_LIMIT, 1'b0);
    define_figure(APB_WAIT, "apb_pready low, sample-side access", "pclk", APB_WAIT_LIMIT, 1'b0);
    define_figure(CAPTURE_END, "capture end after its last slot", "clk_q", CAPTURE_END_LIMIT, 1'b0);
    define_figure(BUSY_FALL, "STATUS[0] fall after the capture's end", "pclk", BUSY_LIMIT, 1'b0);
    define_figure(BUSY_FALL + 1, "STATUS[1] fall after the Gram run's end", "pclk", BUSY_LIMIT, 1'b0);
    define_figure(STATUS_LATE, "STATUS[0] read as 1 after the end", "pclk", BUSY_LIMIT, 1'b0);
    define_figure(STATUS_LATE + 1, "STATUS[1] read as 1 after the end", "pclk", BUSY_LIMIT, 1'b0);
    define_figure(BUSY_DURING_RUN, "busy bit 0 during a run", "reads", 0, 1'b1);
  endfunction

  function automatic void miss(input int figure, input real value, input string where);
    string text;
    if (figure_counted[figure])
      text = $sformatf("%s: %s so far (limit %s), %s", figure_name[figure], value_text(figure, value),
                       value_text(figure, figure_limit[figure]), where);
    else
      text = $sformatf("%s: %s %s (limit %s), %s", figure_name[figure], value_text(figure, value), figure_unit[figure],
                       value_text(figure, figure_limit[figure]), where);
    misses++;
    if (first_miss == "") first_miss = text;
    $display("latency_probe: MISS at %t: %s", $realtime, text);
  endfunction

  // Keep the worst value of a figure
  function automatic void measure(input int figure, input real value, input string where);
    figure_cases[figure]++;
    if (value > figure_worst[figure]) begin
      figure_worst[figure] = value;
      figure_where[figure] = where;
    end
    if (value > figure_limit[figure]) miss(figure, value, where);
  endfunction

  // Count the cases of a figure that went wrong
  function automatic void tally(input int figure, input bit wrong, input string where);
    figure_cases[figure]++;
    if (!wrong) return;
    figure_worst[figure] += 1.0;
    if (figure_where[figure] == "") figure_where[figure] = where;
    miss(figure, figure_worst[figure], where);
  endfunction

  function automatic void fault(input string message);
    faults++;
    $display("latency_probe: FAULT at %t: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("latency_probe: %s at %t", message, $realtime);
  endfunction

  // Pick one of two texts, since ?: on two literals pads the shorter one with spaces
  function automatic string choose(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic string band_name(input int band);
    if (band == 0) return "A";
    return choose(band == 1, "B", "C");
  endfunction

  // Clocks
  initial begin
    real period;
    period = 0.813802;
    void'($value$plusargs("period_ns=%f", period));
    clk_half = period / 2.0;
    #0.2;
    forever #(clk_half) clk_f = ~clk_f;
  end

  initial begin
    void'($value$plusargs("pclk_half=%f", pclk_half));
    void'($value$plusargs("pclk_start=%f", pclk_start));
    #(pclk_start);
    forever #(pclk_half) pclk = ~pclk;
  end

  // Sample streams
  int inject_edge = -1;
  int inject_path = 0;
  int inject_band = 0;
  int directed_sync_edge = -1;
  bit loud = 1'b0;
  int loud_percent = 3;
  int bubble_percent = 8;

  function automatic logic [31:0] sample_word(input bit big);
    logic [15:0] real_part;
    logic [15:0] imag_part;
    if (big) begin
      real_part = 16'($urandom_range(20000, 32767));
      imag_part = 16'($urandom_range(20000, 32767));
      if ($urandom_range(0, 1)) real_part = -real_part;
      if ($urandom_range(0, 1)) imag_part = -imag_part;
    end else begin
      real_part = 16'($signed(12'($urandom)));
      imag_part = 16'($signed(12'($urandom)));
      real_part = real_part <<< 2;
      imag_part = imag_part <<< 2;
    end
    return {imag_part, real_part};
  endfunction

  always @(negedge clk_f) begin
    for (int p = 0; p < 8; p++) begin
      cfr_a_tvalid[p] = $urandom_range(0, 99) >= bubble_percent;
      cfr_b_tvalid[p] = $urandom_range(0, 99) >= bubble_percent;
      cfr_c_tvalid[p] = $urandom_range(0, 99) >= bubble_percent;
      cfr_a_tdata[32 * p +: 32] = sample_word(loud && $urandom_range(0, 99) < loud_percent);
      cfr_b_tdata[32 * p +: 32] = sample_word(loud && $urandom_range(0, 99) < loud_percent);
      cfr_c_tdata[32 * p +: 32] = sample_word(loud && $urandom_range(0, 99) < loud_percent);
    end

    // Place the directed clamped sample and sync
    if (edge_number + 1 == inject_edge) begin
      case (inject_band)
        0: begin
          cfr_a_tvalid[inject_path] = 1'b1;
          cfr_a_tdata[32 * inject_path +: 32] = {16'sd30000, 16'sd30000};
        end
        1: begin
          cfr_b_tvalid[inject_path] = 1'b1;
          cfr_b_tdata[32 * inject_path +: 32] = {16'sd30000, 16'sd30000};
        end
        default: begin
          cfr_c_tvalid[inject_path] = 1'b1;
          cfr_c_tdata[32 * inject_path +: 32] = {16'sd30000, 16'sd30000};
        end
      endcase
    end
    if (directed_sync_edge >= 0) sync = edge_number + 1 == directed_sync_edge;

    fb_a_tvalid = $urandom_range(0, 99) >= 3;
    fb_b_tvalid = $urandom_range(0, 99) >= 3;
    fb_c_tvalid = $urandom_range(0, 99) >= 3;
    fb_a_tdata = $urandom;
    fb_b_tdata = $urandom;
    fb_c_tdata = $urandom;
  end

  // Edge count and divider phase
  int edge_number = 0;
  int q_residue = 0;
  bit edge_h = 1'b0;
  bit edge_q = 1'b0;
  int last_move_t0 = -1000000;
  int previous_move_t0 = -1000000;
  int move_count [4] = '{0, 0, 0, 0};
  realtime last_move_time = -1.0e9;

  // SAT watch
  int sat_pending [24];
  int sat_histogram [3][16];
  int sat_offset_max [3][80];
  int sat_offset_count [3][80];
  int sat_offset_missed [3][80];
  logic [23:0] sat_register;

  // Offset of a slot from the move it belongs to, -1000 when no move is near
  function automatic int move_offset(input int slot_edge);
    if (slot_edge - last_move_t0 >= -8 && slot_edge - last_move_t0 < 72) return slot_edge - last_move_t0;
    if (slot_edge - previous_move_t0 >= -8 && slot_edge - previous_move_t0 < 72) return slot_edge - previous_move_t0;
    return -1000;
  endfunction

  // Capture end state
  logic [15:0] write_enable_now = '0;
  logic [15:0] write_enable_before = '0;
  logic [5:0][63:0] write_data_now;
  logic [5:0][63:0] write_data_before;
  int last_write_edge [6];
  logic [31:0] last_write_word [6];
  int ring_edge [6][64];
  logic [31:0] ring_value [6][64];
  int ring_count [6];
  int q_edges_seen = 0;
  int q_edge_index [6][64];
  logic capture_busy_now = 1'b0;
  logic gram_busy_now = 1'b0;
  int capture_end_max_q = -1;
  int capture_end_stream_max [6] = '{-1, -1, -1, -1, -1, -1};
  int capture_ends = 0;
  string capture_end_worst = "";
  int capture_resolved [6] = '{0, 0, 0, 0, 0, 0};

  // Busy level state
  realtime busy_fall_time [2] = '{0.0, 0.0};
  bit busy_fall_open [2] = '{1'b0, 1'b0};
  int busy_fall_edges [2] = '{0, 0};
  bit busy_fall_by_reset [2] = '{1'b0, 1'b0};
  int busy_fall_max [2][2];
  real busy_fall_max_ns [2] = '{0.0, 0.0};
  int busy_fall_count [2][2];
  int busy_early_drop [2] = '{0, 0};
  int busy_high_edges [2] = '{0, 0};

  // Stream index: 0 fb A, 1 fb B, 2 fb C, 3 ref A, 4 ref B, 5 ref C
  function automatic logic [3:0] stream_bits(input int stream, input logic [15:0] enables);
    case (stream)
      0: return enables[3:0];
      1: return {2'b00, enables[5:4]};
      2: return {2'b00, enables[7:6]};
      3: return enables[11:8];
      4: return {2'b00, enables[13:12]};
      default: return {2'b00, enables[15:14]};
    endcase
  endfunction

  function automatic void ring_push(input int stream, input int at_edge, input logic [31:0] value);
    int slot;
    slot = ring_count[stream] % 64;
    ring_edge[stream][slot] = at_edge;
    ring_value[stream][slot] = value;
    q_edge_index[stream][slot] = q_edges_seen;
    ring_count[stream]++;
  endfunction

  // Find the newest port slot that holds a value, -1 when absent or not unique
  function automatic int ring_find(input int stream, input logic [31:0] value, output int q_index);
    int found;
    int hits;
    int slot;
    found = -1;
    hits = 0;
    q_index = 0;
    for (int k = 0; k < 64 && k < ring_count[stream]; k++) begin
      slot = (ring_count[stream] - 1 - k) % 64;
      if (ring_value[stream][slot] === value) begin
        if (hits == 0) begin
          found = ring_edge[stream][slot];
          q_index = q_edge_index[stream][slot];
        end
        hits++;
      end
    end
    if (hits != 1 || value == 32'd0) return -1;
    return found;
  endfunction

  // Trace each stream's last written word back to its port slot
  function automatic void capture_end_check(input int end_edge);
    int latest;
    int latest_q;
    int slot_edge;
    int slot_q;
    int distance;
    bit written;
    string text;
    latest = -1;
    latest_q = 0;
    written = 1'b0;
    text = "";
    for (int s = 0; s < 6; s++) if (last_write_edge[s] == end_edge) text = {text, $sformatf(" last s%0d", s)};
    for (int s = 0; s < 6; s++) begin
      slot_edge = ring_find(s, last_write_word[s], slot_q);
      if (slot_edge < 0) continue;
      capture_resolved[s]++;
      distance = q_edges_seen - slot_q;
      if (last_write_edge[s] == end_edge)
        measure(CAPTURE_END, distance, $sformatf("%s, stream %0d, slot at edge %0d, busy fell at edge %0d", label, s, slot_edge, end_edge));
      if (distance > capture_end_stream_max[s]) capture_end_stream_max[s] = distance;
      text = {text, $sformatf(" s%0d slot %0d (%0d clk_q before)", s, slot_edge, distance)};
      if (slot_edge > latest) begin
        latest = slot_edge;
        latest_q = slot_q;
      end
    end
    capture_ends++;
    for (int s = 0; s < 6; s++) if (last_write_edge[s] == end_edge) written = 1'b1;
    if (!written) fault($sformatf("capture busy fell at edge %0d with no memory write on that edge", end_edge));
    if (latest >= 0) begin
      distance = q_edges_seen - latest_q;
      if (distance > capture_end_max_q) begin
        capture_end_max_q = distance;
        capture_end_worst = $sformatf("busy fell at edge %0d, move t0 %0d:%s", end_edge, last_move_t0, text);
      end
    end
  endfunction

  // Follow one SAT bit on a clk_f edge
  function automatic void sat_follow(input int bit_index);
    int band;
    int latency;
    int offset;
    bit near;
    bit slot;
    band = bit_index % 3;
    if (!dut.rst_n_q) begin
      sat_pending[bit_index] = -1;
      return;
    end
    if (sat_pending[bit_index] >= 0 && sat_register[bit_index]) begin
      latency = edge_number - sat_pending[bit_index];
      near = sat_pending[bit_index] - last_move_t0 < MOVE_WINDOW;
      offset = move_offset(sat_pending[bit_index]);
      if (offset > -1000) begin
        sat_offset_count[band][offset + 8]++;
        if (latency > sat_offset_max[band][offset + 8]) sat_offset_max[band][offset + 8] = latency;
      end
      if (!near && latency < 16) sat_histogram[band][latency]++;
      measure(near ? SAT_MOVED + band : SAT_STEADY + band, latency,
              $sformatf("%s, bit %0d, slot at edge %0d (mod 4 = %0d, clk_q residue %0d), set at edge %0d, last move t0 %0d",
                        label, bit_index, sat_pending[bit_index], sat_pending[bit_index] % 4, q_residue, edge_number, last_move_t0));
      tally(SAT_LOST, 1'b0, "");
      sat_pending[bit_index] = -1;
    end else if (sat_pending[bit_index] >= 0 && edge_number - sat_pending[bit_index] > SAT_WATCH) begin
      offset = move_offset(sat_pending[bit_index]);
      if (offset > -1000) sat_offset_missed[band][offset + 8]++;
      tally(SAT_LOST, 1'b1, $sformatf("%s, bit %0d, slot at edge %0d, not set %0d clk_f later, last move t0 %0d",
                                       label, bit_index, sat_pending[bit_index], SAT_WATCH, last_move_t0));
      sat_pending[bit_index] = -1;
    end
    slot = band == 0 ? edge_h : edge_q;
    if (slot && dut.path_sat[bit_index] && !sat_register[bit_index] && sat_pending[bit_index] < 0) sat_pending[bit_index] = edge_number;
  endfunction

  logic [23:0] sat_seen_last = '0;
  logic [8:0] slip_seen_last = '0;
  realtime sample_flags_changed = -1.0e9;

  always @(posedge clk_f) begin
    logic [3:0] bits;
    int selected;
    #0.1;
    edge_number++;
    edge_h = dut.clk_h;
    edge_q = dut.clk_q;
    if (edge_q) begin
      q_residue = edge_number % 4;
      q_edges_seen++;
    end

    // Note phase moves
    if (dut.top_slip) begin
      previous_move_t0 = last_move_t0;
      last_move_t0 = edge_number - 3;
      last_move_time = $realtime;
    end

    // Follow each clamped slot to its SAT bit, except in the directed run, which watches its own
    sat_register = dut.u_regfile.sat;
    if (!directed) for (int i = 0; i < 24; i++) sat_follow(i);

    // Note sample-side flag changes for irq
    if ((|dut.u_regfile.sat) != (|sat_seen_last) || (|dut.u_regfile.slip) != (|slip_seen_last))
      sample_flags_changed = $realtime;
    sat_seen_last = dut.u_regfile.sat;
    slip_seen_last = dut.u_regfile.slip;
    irq_evaluate(1'b1);

    // Record memory writes and port slots
    write_enable_before = write_enable_now;
    write_data_before = write_data_now;
    write_enable_now = dut.u_capture.write_enable;
    write_data_now = dut.u_capture.write_data;
    if (edge_q) begin
      for (int s = 0; s < 6; s++) begin
        bits = stream_bits(s, write_enable_before);
        if (bits != 4'd0) begin
          last_write_edge[s] = edge_number;
          last_write_word[s] = write_data_before[s][63:32];
        end
      end
    end
    selected = int'(dut.u_regfile.ref_select);
    if (edge_h) begin
      ring_push(0, edge_number, fb_a_tvalid ? fb_a_tdata : 32'd0);
      ring_push(3, edge_number, uc_a_tvalid[selected] ? uc_a_tdata[32 * selected +: 32] : 32'd0);
    end
    if (edge_q) begin
      ring_push(1, edge_number, fb_b_tvalid ? fb_b_tdata : 32'd0);
      ring_push(2, edge_number, fb_c_tvalid ? fb_c_tdata : 32'd0);
      ring_push(4, edge_number, uc_b_tvalid[selected] ? uc_b_tdata[32 * selected +: 32] : 32'd0);
      ring_push(5, edge_number, uc_c_tvalid[selected] ? uc_c_tdata[32 * selected +: 32] : 32'd0);
    end

    // Catch the fall of each engine's busy level
    if (edge_q) begin
      if (capture_busy_now && !dut.u_capture.busy) begin
        busy_fall_time[0] = $realtime;
        busy_fall_open[0] = 1'b1;
        busy_fall_edges[0] = 0;
        busy_fall_by_reset[0] = !dut.rst_n_q;
        run_open[0] = 1'b0;
        if (dut.rst_n_q) capture_end_check(edge_number);
      end
      if (gram_busy_now && !dut.u_gram.busy) begin
        busy_fall_time[1] = $realtime;
        busy_fall_open[1] = 1'b1;
        busy_fall_edges[1] = 0;
        busy_fall_by_reset[1] = !dut.rst_n_q;
        run_open[1] = 1'b0;
        note($sformatf("Gram busy fell at edge %0d%s", edge_number, choose(dut.rst_n_q, "", " in reset")));
      end
      capture_busy_now = dut.u_capture.busy;
      gram_busy_now = dut.u_gram.busy;
    end
  end

  // irq against the registers it is formed from
  bit irq_expect_last = 1'b0;
  bit irq_open = 1'b0;
  bit irq_target = 1'b0;
  int irq_source = 0;
  int irq_open_edge = 0;
  realtime irq_open_time = 0.0;
  int pclk_edge = 0;
  int irq_overtaken = 0;
  int irq_histogram [3][12];
  logic [1:0] irq_flags_last = 2'b00;

  function automatic bit irq_expected();
    logic [5:0] enable;
    enable = dut.u_apb.irq_enable;
    return |(dut.u_apb.irq_status & enable[1:0]) || |(dut.u_apb.irq_aborted & enable[5:4])
           || (|dut.u_regfile.sat && enable[2]) || (|dut.u_regfile.slip && enable[3]);
  endfunction

  // Open a measurement on each change of the expected level
  // A pclk register change within 8 pclk cycles of a SAT or SLIP change is filed
  // apart and held to the SAT and SLIP limit, because the flag change may still
  // be crossing to pclk when the register changes.
  function automatic void irq_evaluate(input bit sample_side);
    bit now;
    logic [1:0] flags_now;
    bit flags_moved;
    if (!dut.u_apb.presetn_bus) begin
      irq_open = 1'b0;
      irq_expect_last = 1'b0;
      return;
    end
    now = irq_expected();
    flags_now = {|dut.u_regfile.sat, |dut.u_regfile.slip};
    flags_moved = flags_now != irq_flags_last;
    irq_flags_last = flags_now;
    if (now == irq_expect_last) return;
    if (irq_open) irq_overtaken++;
    irq_open = 1'b1;
    irq_target = now;
    irq_source = sample_side || flags_moved ? 1 : ($realtime - sample_flags_changed < 16.0 * pclk_half ? 2 : 0);
    irq_open_edge = pclk_edge;
    irq_open_time = $realtime;
    irq_expect_last = now;
  endfunction

  always @(posedge pclk) begin
    int latency;
    #0.05;
    pclk_edge++;
    irq_evaluate(1'b0);
    if (irq_open && irq_open_edge != pclk_edge && irq === irq_target) begin
      latency = pclk_edge - irq_open_edge;
      if (latency < 12) irq_histogram[irq_source][latency]++;
      measure(IRQ_REGISTER + irq_source, latency, $sformatf("%s, change at %t, irq %b", label, irq_open_time, irq_target));
      irq_open = 1'b0;
    end else if (irq_open && pclk_edge - irq_open_edge > IRQ_WATCH) begin
      measure(IRQ_REGISTER + irq_source, pclk_edge - irq_open_edge,
              $sformatf("%s, change at %t, irq never followed", label, irq_open_time));
      irq_open = 1'b0;
    end

    // Follow the busy bits of STATUS after the level fell
    for (int e = 0; e < 2; e++) begin
      logic synchronized;
      logic level;
      synchronized = e == 0 ? dut.u_apb.capture_busy_p : dut.u_apb.gram_busy_p;
      level = e == 0 ? dut.u_capture.busy : dut.u_gram.busy;
      if (busy_fall_open[e]) begin
        busy_fall_edges[e]++;
        if (!synchronized) begin
          int reset_case;
          reset_case = busy_fall_by_reset[e] ? 1 : 0;
          busy_fall_count[e][reset_case]++;
          if (busy_fall_edges[e] > busy_fall_max[e][reset_case]) busy_fall_max[e][reset_case] = busy_fall_edges[e];
          if ($realtime - busy_fall_time[e] > busy_fall_max_ns[e]) busy_fall_max_ns[e] = $realtime - busy_fall_time[e];
          measure(BUSY_FALL + e, busy_fall_edges[e], $sformatf("%s, level fell at %t%s", label, busy_fall_time[e],
                                                                choose(busy_fall_by_reset[e], " in reset", "")));
          busy_fall_open[e] = 1'b0;
        end
      end
      busy_high_edges[e] = level ? busy_high_edges[e] + 1 : 0;
      if (busy_high_edges[e] > 3 && !synchronized) begin
        busy_early_drop[e]++;
        tally(BUSY_DURING_RUN, 1'b1, $sformatf("%s, STATUS[%0d] 0 with the level high for %0d pclk edges", label, e,
                                                busy_high_edges[e]));
      end
    end
  end

  // APB master
  bit first_after_presetn = 1'b0;
  int apb_max [3][2][2];
  int apb_count [3][2][2];
  string apb_worst [3][2][2];
  int apb_max_after_presetn = -1;
  string apb_worst_after_presetn = "";
  int apb_max_move = -1;
  string apb_worst_move = "";
  int apb_histogram [3][32];
  logic [31:0] apb_read_data;
  bit apb_error;
  int apb_waits;
  int cut_after = -1;
  int cut_count = 0;

  // Kind of a sample-side access: 0 register, 1 Gram window, 2 capture window, -1 none
  function automatic int sample_kind(input bit write, input logic [15:0] address);
    logic [4:0] index;
    index = address[6:2];
    if (address[15] && !write) return 2;
    if (address[15:13] == 3'b010 && address[12:10] < 3'd6 && !write) return 1;
    if (address[15:7] != '0) return -1;
    case (index)
      5'h01, 5'h03, 5'h04, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h0F, 5'h10, 5'h11: return 0;
      5'h12: return write ? -1 : 0;
      default: return -1;
    endcase
  endfunction

  // Run one transfer from just after a pclk edge, a chained one with its setup phase at once
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, input bit chained);
    realtime started;
    bit after_presetn;
    if (!chained) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      @(posedge pclk);
      #0.1;
    end
    after_presetn = first_after_presetn;
    first_after_presetn = 1'b0;
    started = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    apb_waits = 0;

    // Sample just before each edge of the access phase
    forever begin
      #(2.0 * pclk_half - 0.2);
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      if (apb_pready === 1'b1) begin
        @(posedge pclk);
        #0.1;
        break;
      end
      @(posedge pclk);
      #0.1;
      apb_waits++;
      if (cut_after >= 0 && apb_waits >= cut_after) begin
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        cut_after = -1;
        cut_count++;
        return;
      end
      if (apb_waits > APB_WATCH) break;
    end
    apb_penable = 1'b0;
    if (!chained) apb_psel = 1'b0;

    // Hand the access to the filing block
    done_write = write;
    done_address = address;
    done_chained = chained;
    done_started = started;
    done_after_presetn = after_presetn;
    done_waits = apb_waits;
    done_error = apb_error;
    done_data = apb_read_data;
    done_time = $realtime - 0.1;
    -> access_done;
  endtask

  // File each access by kind, chaining and error
  // This runs apart from apb_access, because Verilator copies a task into each of
  // its many callers and the bench then takes minutes longer to build.
  event access_done;
  bit done_write;
  logic [15:0] done_address;
  bit done_chained;
  realtime done_started;
  bit done_after_presetn;
  int done_waits;
  bit done_error;
  logic [31:0] done_data;
  realtime done_time;

  always @(access_done) begin
    int kind;
    int chain_index;
    bit moved;
    string where;
    if (!done_write && done_address == REG_STATUS && !done_error) status_judge(done_data, done_time);
    kind = sample_kind(done_write, done_address);
    moved = last_move_time > done_started - 60.0;
    where = $sformatf("%s, %s %04h at %t%s%s%s", label, choose(done_write, "write", "read"), done_address, done_started,
                      choose(done_chained, ", chained", ""), choose(moved, ", phase move", ""),
                      choose(done_after_presetn, ", first after presetn", ""));
    chain_index = done_chained ? 1 : 0;
    if (kind >= 0) begin
      apb_count[kind][chain_index][done_error]++;
      if (done_waits < 32) apb_histogram[kind][done_waits]++;
      if (done_waits > apb_max[kind][chain_index][done_error]) begin
        apb_max[kind][chain_index][done_error] = done_waits;
        apb_worst[kind][chain_index][done_error] = where;
      end
      if (done_after_presetn && done_waits > apb_max_after_presetn) begin
        apb_max_after_presetn = done_waits;
        apb_worst_after_presetn = where;
      end
      if (moved && done_waits > apb_max_move) begin
        apb_max_move = done_waits;
        apb_worst_move = $sformatf("%s, move t0 %0d", where, last_move_t0);
      end
      measure(APB_WAIT, done_waits, where);
    end else if (done_waits > APB_WATCH) begin
      fault($sformatf("access to %04h never completed", done_address));
    end
  end

  task automatic apb_end();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    apb_access(1'b1, address, value, 1'b0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'd0, 1'b0);
    value = apb_read_data;
  endtask

  // Sync pulse with a chosen phase move, 0 for the agreeing phase
  bit sync_busy = 1'b0;

  task automatic pulse_sync(input int move);
    int target;
    wait (!sync_busy);
    sync_busy = 1'b1;
    target = (q_residue + move + 1) % 4;
    @(negedge clk_f);
    while ((edge_number + 1) % 4 != target) @(negedge clk_f);
    sync = 1'b1;
    @(negedge clk_f);
    sync = 1'b0;
    move_count[move]++;
    repeat (12) @(negedge clk_f);
    sync_busy = 1'b0;
  endtask

  task automatic pulse_sync_background();
    fork
      pulse_sync($urandom_range(1, 3));
    join_none
  endtask

  // Random syncs in the background
  bit sync_storm = 1'b0;

  always begin
    wait (sync_storm);
    #($urandom_range(300, 1500) * 1.0);
    if (sync_storm) pulse_sync($urandom_range(0, 3));
  end

  // Busy bit state of the start writes and STATUS reads
  int rise_lag_max [2] = '{-1, -1};
  int rise_count [2] = '{0, 0};
  bit rise_open [2] = '{1'b0, 1'b0};
  int rise_edge [2] = '{0, 0};
  bit run_open [2] = '{1'b0, 1'b0};
  realtime run_open_time [2] = '{0.0, 0.0};
  int status_read_zero_early [2] = '{0, 0};
  real status_late_max [2] = '{-1.0, -1.0};
  int status_reads [2] = '{0, 0};

  always @(posedge pclk) begin
    #0.06;
    for (int e = 0; e < 2; e++) begin
      logic synchronized;
      synchronized = e == 0 ? dut.u_apb.capture_busy_p : dut.u_apb.gram_busy_p;
      if (rise_open[e] && synchronized) begin
        rise_count[e]++;
        if (pclk_edge - rise_edge[e] > rise_lag_max[e]) rise_lag_max[e] = pclk_edge - rise_edge[e];
        rise_open[e] = 1'b0;
      end
    end
  end

  // Judge a STATUS read that ended on the edge at end_time
  function automatic void status_judge(input logic [31:0] value, input realtime end_time);
    logic level;
    real late;
    for (int e = 0; e < 2; e++) begin
      level = e == 0 ? dut.u_capture.busy : dut.u_gram.busy;
      status_reads[e]++;
      if (run_open[e]) begin
        if (value[e] !== 1'b1) status_read_zero_early[e]++;
        tally(BUSY_DURING_RUN, value[e] !== 1'b1, $sformatf("%s, STATUS[%0d] read 0 at %t in a run started at %t", label, e,
                                                           end_time, run_open_time[e]));
      end
      if (value[e] === 1'b1 && !level && busy_fall_time[e] > 0.0 && busy_fall_time[e] < end_time) begin
        late = (end_time - busy_fall_time[e]) / (2.0 * pclk_half);
        if (late > status_late_max[e]) status_late_max[e] = late;
        measure(STATUS_LATE + e, late, $sformatf("%s, read ended at %t, level fell at %t", label, end_time, busy_fall_time[e]));
      end
    end
  endfunction

  task automatic start_run(input int engine, output bit accepted);
    logic synchronized;
    apb_access(1'b1, engine == 0 ? REG_CAPTURE_START : REG_GRAM_START, 32'd1, 1'b1);
    accepted = !apb_error;
    if (accepted) begin
      run_open[engine] = 1'b1;
      run_open_time[engine] = $realtime;
      synchronized = engine == 0 ? dut.u_apb.capture_busy_p : dut.u_apb.gram_busy_p;
      tally(BUSY_DURING_RUN, !synchronized, $sformatf("%s, STATUS[%0d] still 0 when the start write ended at %t", label,
                                                      engine, $realtime));
      if (synchronized) begin
        rise_count[engine]++;
        if (rise_lag_max[engine] < 0) rise_lag_max[engine] = 0;
      end else begin
        rise_open[engine] = 1'b1;
        rise_edge[engine] = pclk_edge;
      end
    end

    // Read STATUS straight after, chained
    apb_access(1'b0, REG_STATUS, 32'd0, 1'b1);
    apb_end();
  endtask

  // Load the base coefficients with c1_0 raised so that large samples clamp
  logic [31:0] coef_words [6 * 8 * 3 * 8];

  task automatic load_coefficients();
    logic [31:0] value;
    reg_write(REG_COEF_PATHS, 32'h0000_00FF);
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 8; a++) begin
        if (a >= 3 && a <= 5) continue;
        value = a == 0 ? {16'd0, 16'd21299} : coef_words[(b * 8) + a];
        reg_write(REG_COEF_ADDR, 32'(b * 8 + a));
        reg_write(REG_COEF_DATA, value);
      end
    end
    reg_write(REG_COEF_COMMIT, 32'h0000_00FF);
  endtask

  task automatic sample_side_setup();
    logic [31:0] value;
    value = 32'd4;
    while (value[2]) reg_read(REG_STATUS, value);
    load_coefficients();
    repeat (200) @(negedge clk_f);
    reg_write(REG_SAT, 32'h00FF_FFFF);
    reg_write(REG_SLIP, 32'h0000_01FF);
    reg_write(REG_OUT_ENABLE, 32'h0000_00FF);
  endtask

  task automatic pulse_rst_n(input int q_cycles);
    @(negedge clk_f);
    rst_n = 1'b0;
    repeat (4 * q_cycles + $urandom_range(0, 3)) @(negedge clk_f);
    rst_n = 1'b1;
  endtask

  // SAT and SLIP with their irq enables
  task automatic phase_flags();
    logic [31:0] value;
    note("flags: SAT and SLIP with their irq enables");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
    for (int round = 0; round < rounds; round++) begin
      // Clear SAT repeatedly while samples clamp
      loud = 1'b1;
      for (int k = 0; k < 6; k++) begin
        #($urandom_range(20, 400) * 1.0);
        reg_write(REG_SAT, 32'h00FF_FFFF);
      end

      // Let SAT fall and rise once with irq following
      loud = 1'b0;
      #(200.0);
      reg_write(REG_SAT, 32'h00FF_FFFF);
      #($urandom_range(50, 200) * 1.0);
      reg_read(REG_SAT, value);
      if (value != 0) fault($sformatf("SAT read %08h with no clamped samples", value));

      // Sync at a new phase or at the agreeing one
      pulse_sync(round % 4);
      #($urandom_range(100, 300) * 1.0);
      reg_write(REG_SLIP, 32'h0000_01FF);

      // Toggle the enables
      reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
      loud = 1'b1;
      #($urandom_range(50, 300) * 1.0);
      reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
      #($urandom_range(20, 100) * 1.0);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
      reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
      if (round % 8 == 7) note($sformatf("flags: round %0d of %0d", round + 1, rounds));
    end
    loud = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
  endtask

  task automatic phase_sat_moves();
    note("SAT across syncs at new phases");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000C);
    loud = 1'b1;
    loud_percent = 12;
    for (int round = 0; round < 6 * rounds; round++) begin
      reg_write(REG_SAT, 32'h00FF_FFFF);
      pulse_sync(round % 4);
      #($urandom_range(20, 200) * 1.0);
      if (round % 8 == 7) reg_write(REG_SLIP, 32'h0000_01FF);
      if (round % 48 == 47) note($sformatf("SAT across syncs: round %0d of %0d", round + 1, 6 * rounds));
    end
    loud = 1'b0;
    loud_percent = 3;
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
  endtask

  // One clamped sample with its output slot at t0 + offset in an otherwise quiet stream
  task automatic directed_case(input int band, input int offset, input int alternate, input int path);
    int residue;
    int input_edge;
    int slot_edge;
    int t0;
    int move;
    int bit_index;
    int seen_slot;
    int set_edge;
    int others;
    int latency;
    string where;
    reg_write(REG_SAT, 32'h00FF_FFFF);
    repeat (60) @(negedge clk_f);
    if (dut.u_regfile.sat != 0) note($sformatf("directed: SAT %06h before the case", dut.u_regfile.sat));
    residue = q_residue;
    bit_index = 3 * path + band;

    // Pick the input edge, its output slot and the sync edge
    input_edge = edge_number + 12;
    while (input_edge % 4 != (residue + (band == 0 ? 2 * alternate : 0)) % 4) input_edge++;
    slot_edge = input_edge + 40;
    t0 = slot_edge - offset;
    move = ((t0 + 3 - residue) % 4 + 4) % 4;
    inject_path = path;
    inject_band = band;
    inject_edge = input_edge;
    directed_sync_edge = t0;

    // Watch the slot and the register
    seen_slot = -1;
    set_edge = -1;
    others = 0;
    while (edge_number < (slot_edge > t0 ? slot_edge : t0) + DIRECTED_WATCH) begin
      @(posedge clk_f);
      #0.2;
      if ((band == 0 ? edge_h : edge_q) && dut.path_sat[bit_index] && seen_slot < 0) seen_slot = edge_number;
      if (dut.u_regfile.sat[bit_index] && set_edge < 0) set_edge = edge_number;
      if ((dut.u_regfile.sat & ~(24'd1 << bit_index)) != 0) others++;
    end
    inject_edge = -1;
    directed_sync_edge = -1;
    sync = 1'b0;
    latency = seen_slot >= 0 && set_edge >= 0 ? set_edge - seen_slot : -1;

    // Judge the flag
    where = $sformatf("directed band %s path %0d slot offset %0d move +%0d, slot at edge %0d",
                      band_name(band), path, seen_slot >= 0 ? seen_slot - t0 : offset, move, seen_slot);
    if (seen_slot < 0) begin
      fault($sformatf("directed band %0d path %0d offset %0d: no clamped slot seen", band, path, offset));
    end else if (set_edge < 0) begin
      tally(SAT_LOST, 1'b1, $sformatf("%s, not set %0d clk_f later", where, DIRECTED_WATCH));
    end else begin
      tally(SAT_LOST, 1'b0, "");
      measure(move == 0 ? SAT_STEADY + band : SAT_MOVED + band, latency, $sformatf("%s, set at edge %0d", where, set_edge));
    end
    $display("latency_probe: %s (planned %0d), SAT set at %0d, latency %0d%s%s", where, slot_edge, set_edge, latency,
             choose(seen_slot >= 0 && set_edge < 0, ", NEVER SET", ""), choose(others > 0, ", other bits set", ""));
  endtask

  task automatic phase_directed();
    note("directed: one clamped sample around a sync");
    loud = 1'b0;
    for (int band = 0; band < 3; band++) begin
      for (int offset = -12; offset <= 12; offset++)
        for (int alternate = 0; alternate < (band == 0 ? 2 : 1); alternate++)
          for (int shift = 0; shift < 4; shift++) begin
            // Move the phase first so that each case starts from another residue
            if (shift > 0) pulse_sync(1);
            directed_case(band, offset, alternate, (offset + 12) % 8);
          end
      note($sformatf("directed: band %s done, %0d flags lost so far", band_name(band),
                     int'(figure_worst[SAT_LOST])));
    end
  endtask

  task automatic random_access(input bit chained);
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    write = 1'b0;
    data = 32'd0;
    case ($urandom_range(0, 15))
      0: address = REG_SAT;
      1: address = REG_SLIP;
      2: address = REG_OUT_ENABLE;
      3: address = REG_GRAM_CYCLES;
      4, 5: address = 16'h8000 | 16'($urandom_range(0, 32767) & 16'h7FFC);
      6: address = 16'h4000 | 16'($urandom_range(0, 6143) & 16'h1FFC);
      7: {write, address, data} = {1'b1, REG_SAT, 32'h00FF_FFFF};
      8: {write, address, data} = {1'b1, REG_OUT_ENABLE, 32'h0000_00FF};
      9: {write, address, data} = {1'b1, REG_REF_SELECT, 32'($urandom_range(0, 7))};
      10: {write, address, data} = {1'b1, REG_FB_OFFSET_B, 32'($urandom_range(0, 40))};
      11: address = REG_STATUS;
      12: address = REG_IRQ_STATUS;
      13: {write, address} = {1'b1, REG_CAPTURE_START};
      14: address = REG_FB_OFFSET_A;
      default: {write, address, data} = {1'b1, REG_SLIP, 32'h0000_01FF};
    endcase
    apb_access(write, address, data, chained);
  endtask

  task automatic phase_apb();
    note("APB: chained and single accesses with syncs at new phases");
    sync_storm = 1'b1;
    for (int round = 0; round < 20 * rounds; round++) begin
      int length;
      length = $urandom_range(1, 6);
      random_access(1'b0);
      for (int k = 1; k < length; k++) random_access(1'b1);
      apb_end();
      if ($urandom_range(0, 3) == 0) #($urandom_range(0, 60) * 1.0);
      if (round % 160 == 159) note($sformatf("APB: round %0d of %0d", round + 1, 20 * rounds));
    end
    sync_storm = 1'b0;
    wait (!sync_busy);

    note("APB: first access after presetn");
    for (int round = 0; round < 4 * rounds; round++) begin
      // Cut a sample-side access with presetn in every third round
      if (round % 3 == 2) begin
        cut_after = $urandom_range(1, 6);
        random_access(1'b0);
        if (cut_after >= 0) begin
          cut_after = -1;
          @(posedge pclk);
          #0.1;
          presetn = 1'b0;
        end
      end else begin
        @(posedge pclk);
        #0.1;
        presetn = 1'b0;
      end
      repeat ($urandom_range(3, 6)) @(posedge pclk);
      if ($urandom_range(0, 1)) #($urandom_range(0, 9) * 0.1 * 2.0 * pclk_half);
      else #0.1;
      presetn = 1'b1;
      first_after_presetn = 1'b1;
      if ($urandom_range(0, 2) == 0) pulse_sync_background();

      // Start the setup phase on the first edge after the release, or a little later
      if ($urandom_range(0, 1)) begin
        @(posedge pclk);
        #0.1;
      end
      repeat ($urandom_range(0, 1)) begin
        @(posedge pclk);
        #0.1;
      end
      random_access(1'b1);
      random_access(1'b1);
      apb_end();
    end
    wait (!sync_busy);
  endtask

  task automatic phase_capture();
    bit accepted;
    logic [31:0] value;
    int offsets [3];
    note("captures: STATUS after the start and at the end");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0033);
    for (int round = 0; round < rounds / 4 + 2; round++) begin
      apb_access(1'b1, REG_REF_SELECT, 32'($urandom_range(0, 7)), 1'b0);

      // Offsets all zero, band A only, bands B and C only, or all random
      case (round % 4)
        0: offsets = '{0, 0, 0};
        1: offsets = '{$urandom_range(0, 9), 0, 0};
        2: offsets = '{0, $urandom_range(0, 5), $urandom_range(0, 5)};
        default: offsets = '{$urandom_range(0, 80), $urandom_range(0, 40), $urandom_range(0, 40)};
      endcase
      apb_access(1'b1, REG_FB_OFFSET_A, 32'(offsets[0]), 1'b1);
      apb_access(1'b1, REG_FB_OFFSET_B, 32'(offsets[1]), 1'b1);
      apb_access(1'b1, REG_FB_OFFSET_C, 32'(offsets[2]), 1'b1);
      start_run(0, accepted);
      if (!accepted) fault("capture start refused");

      // Move the phase or pulse rst_n during some of the runs
      if (round % 3 == 1) begin
        #($urandom_range(200, 2500) * 1.0);
        pulse_sync($urandom_range(1, 3));
      end
      if (round % 5 == 4) begin
        #($urandom_range(100, 3000) * 1.0);
        note("captures: rst_n pulse during the capture");
        fork
          pulse_rst_n($urandom_range(8, 40));
          begin
            repeat (6) random_access(1'b1);
            apb_end();
          end
        join
        #(200.0);
        sample_side_setup();
      end

      // Poll STATUS to the end and clear the event
      value = '1;
      while (value[0] !== 1'b0) begin
        apb_access(1'b0, REG_STATUS, 32'd0, 1'b0);
        value = apb_read_data;
      end
      apb_end();
      reg_read(REG_IRQ_STATUS, value);
      reg_write(REG_IRQ_STATUS, value);
      repeat (3) begin
        random_access(1'b1);
        random_access(1'b1);
        apb_end();
      end
      note($sformatf("captures: run %0d of %0d ended", round + 1, rounds / 4 + 2));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
  endtask

  task automatic phase_gram();
    bit accepted;
    logic [31:0] value;
    note("Gram run");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0033);
    start_run(1, accepted);
    if (!accepted) fault("Gram start refused");
    #(130000.0);
    pulse_sync(2);
    value = '1;
    while (value[1] !== 1'b0) begin
      apb_access(1'b0, REG_STATUS, 32'd0, 1'b0);
      value = apb_read_data;
    end
    apb_end();
    reg_read(REG_IRQ_STATUS, value);
    note($sformatf("IRQ_STATUS after the Gram run %08h", value));
    reg_write(REG_IRQ_STATUS, value);
    reg_read(REG_GRAM_CYCLES, value);
    note($sformatf("GRAM_CYCLES %0d", value));
    repeat (8) begin
      random_access(1'b1);
      random_access(1'b1);
      apb_end();
    end
  endtask

  // Detailed results
  task automatic report_details();
    string line;
    $display("latency_probe: result label %s pclk_half %0.4f pclk_start %0.3f gram %0d", label, pclk_half, pclk_start, gram_runs);
    $display("latency_probe: result moves agreeing/+1/+2/+3: %0d %0d %0d %0d", move_count[0], move_count[1], move_count[2],
             move_count[3]);
    for (int b = 0; b < 3; b++) begin
      line = "";
      for (int k = 0; k < 16; k++) if (sat_histogram[b][k] > 0) line = {line, $sformatf(" %0d:%0d", k, sat_histogram[b][k])};
      $display("latency_probe: result SAT band %s steady histogram (clk_f:count)%s", band_name(b), line);
      line = "";
      for (int k = 0; k < 80; k++)
        if (sat_offset_count[b][k] > 0 || sat_offset_missed[b][k] > 0)
          line = {line, $sformatf(" %0d:%0d/%0d/%0d", k - 8, sat_offset_max[b][k], sat_offset_count[b][k], sat_offset_missed[b][k])};
      $display("latency_probe: result SAT band %s by slot offset from t0 (offset:max/count/lost)%s", band_name(b), line);
    end
    for (int s = 0; s < 3; s++) begin
      line = "";
      for (int k = 0; k < 12; k++) if (irq_histogram[s][k] > 0) line = {line, $sformatf(" %0d:%0d", k, irq_histogram[s][k])};
      $display("latency_probe: result %s histogram (pclk:count)%s", figure_name[IRQ_REGISTER + s], line);
    end
    $display("latency_probe: result irq changes overtaken before irq followed: %0d", irq_overtaken);
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < 2; c++)
        for (int e = 0; e < 2; e++)
          if (apb_count[k][c][e] > 0)
            $display("latency_probe: result apb %s %s %s: max %0d wait states over %0d; worst %s",
                     choose(k == 0, "register", choose(k == 1, "Gram window", "capture window")),
                     choose(c == 1, "chained", "single"), choose(e == 1, "error", "okay"), apb_max[k][c][e], apb_count[k][c][e], apb_worst[k][c][e]);
    $display("latency_probe: result apb first access after presetn: max %0d wait states; worst %s (%0d accesses cut by presetn)",
             apb_max_after_presetn, apb_worst_after_presetn, cut_count);
    $display("latency_probe: result apb within 60 ns after a phase move: max %0d wait states; worst %s", apb_max_move, apb_worst_move);
    $display("latency_probe: result capture ends %0d: max %0d clk_q edges from the latest captured port slot to the busy fall; per stream fbA/fbB/fbC/refA/refB/refC %0d %0d %0d %0d %0d %0d; resolved %0d %0d %0d %0d %0d %0d; worst %s",
             capture_ends, capture_end_max_q, capture_end_stream_max[0], capture_end_stream_max[1], capture_end_stream_max[2],
             capture_end_stream_max[3], capture_end_stream_max[4], capture_end_stream_max[5], capture_resolved[0],
             capture_resolved[1], capture_resolved[2], capture_resolved[3], capture_resolved[4], capture_resolved[5],
             capture_end_worst);
    for (int e = 0; e < 2; e++)
      $display("latency_probe: result busy %s: STATUS bit fell %0d (natural end, %0d runs) / %0d (rst_n, %0d runs) pclk edges after the level, max %0.2f ns; start-write rise lag max %0d edges over %0d; early drops %0d; STATUS reads of 0 during a run %0d over %0d reads; a read still saw 1 at most %0.2f pclk periods after the fall",
               choose(e == 0, "capture", "Gram"), busy_fall_max[e][0], busy_fall_count[e][0], busy_fall_max[e][1], busy_fall_count[e][1],
               busy_fall_max_ns[e], rise_lag_max[e], rise_count[e], busy_early_drop[e], status_read_zero_early[e], status_reads[e],
               status_late_max[e]);
  endtask

  // Print the figure lines for the summary, fields split by " | "
  task automatic report_figures();
    for (int f = 0; f < FIGURES; f++)
      $display("latency_probe: figure | %0d | %s | %s | %s | %s | %0d | %s | %s", f, figure_name[f], figure_unit[f],
               value_text(f, figure_limit[f]), choose(figure_cases[f] > 0, value_text(f, figure_worst[f]), "-"), figure_cases[f],
               choose(figure_counted[f], "count", "worst"), figure_where[f]);
  endtask

  function automatic void require(input int figure);
    if (figure_cases[figure] == 0) fault($sformatf("%s: no case measured", figure_name[figure]));
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 0);
    define_figures();
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("gram=%d", gram_runs));
    void'($value$plusargs("label=%s", label));
    directed = $test$plusargs("directed");
    for (int i = 0; i < 24; i++) sat_pending[i] = -1;
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < 80; k++) begin
        sat_offset_max[b][k] = -1;
        sat_offset_count[b][k] = 0;
        sat_offset_missed[b][k] = 0;
      end
    for (int k = 0; k < 3; k++)
      for (int c = 0; c < 2; c++)
        for (int e = 0; e < 2; e++) begin
          apb_max[k][c][e] = -1;
          apb_count[k][c][e] = 0;
        end
    for (int e = 0; e < 2; e++)
      for (int r = 0; r < 2; r++) begin
        busy_fall_max[e][r] = -1;
        busy_fall_count[e][r] = 0;
      end
    for (int s = 0; s < 6; s++) ring_count[s] = 0;
    $readmemh("tests/cases/top_coef.hex", coef_words);
    note($sformatf("%s, pclk %0.2f MHz from %0.3f ns, %s", label, 500.0 / pclk_half, pclk_start,
                   choose(directed, "directed SAT run", $sformatf("%0d rounds, %0d Gram runs", rounds, gram_runs))));
    $assertoff;

    // Bring up
    repeat (16) @(negedge clk_f);
    sync = 1'b1;
    @(negedge clk_f);
    sync = 1'b0;
    repeat (60) @(negedge clk_f);
    $asserton;
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #0.1;
    sample_side_setup();
    note("sample side ready");

    if (directed) begin
      phase_directed();
    end else begin
      phase_flags();
      phase_sat_moves();
      phase_apb();
      phase_capture();
    end
    if (gram_runs > 0) phase_gram();
    repeat (200) @(negedge clk_f);

    // Require the figures of this kind of run
    for (int band = 0; band < 3; band++) begin
      require(SAT_STEADY + band);
      require(SAT_MOVED + band);
    end
    if (!directed) begin
      require(IRQ_REGISTER);
      require(IRQ_FLAG);
      require(APB_WAIT);
      require(CAPTURE_END);
      require(BUSY_FALL);
    end
    if (gram_runs > 0) require(BUSY_FALL + 1);

    report_details();
    report_figures();
    if (misses != 0 || faults != 0) begin
      $display("LATENCY PROBE FAIL: %s, %0d misses, %0d faults", label, misses, faults);
      if (misses != 0) $fatal(1, "latency_probe: first miss: %s", first_miss);
      $fatal(1, "latency_probe: %0d faults, listed above", faults);
    end
    $display("LATENCY PROBE PASS: %s", label);
    $finish;
  end

endmodule

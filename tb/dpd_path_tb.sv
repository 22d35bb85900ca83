// dpd_path testbench

module dpd_path_tb;

  localparam int MaxCycles = 8192;
  localparam int ErrorLimit = 20;
  localparam int Latency = 40;
  localparam logic [15:0] Magic = 16'h5354;

  // Golden word fields
  localparam int ValidAt = 96;
  localparam int SatAt = 100;
  localparam int CheckValidAt = 104;
  localparam int CheckDataAt = 108;
  localparam int CheckSatAt = 112;
  localparam int ReadyAt = 116;
  localparam int CheckReadyAt = 117;
  localparam int SlipAt = 118;
  localparam int CheckSlipAt = 119;
  localparam int EdgeHAt = 120;
  localparam int EdgeQAt = 121;
  localparam int KnownAt = 122;
  localparam int WindowAt = 123;

  logic clk_f = 1'b0;
  logic sync;
  logic rst_n;
  logic out_enable;
  logic coef_wen;
  logic coef_commit;
  logic [4:0] coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] in_a_tdata;
  logic [31:0] in_b_tdata;
  logic [31:0] in_c_tdata;
  logic in_a_tvalid;
  logic in_b_tvalid;
  logic in_c_tvalid;
  logic in_a_tready;
  logic in_b_tready;
  logic in_c_tready;
  logic [31:0] out_a_tdata;
  logic [31:0] out_b_tdata;
  logic [31:0] out_c_tdata;
  logic out_a_tvalid;
  logic out_b_tvalid;
  logic out_c_tvalid;
  logic [31:0] ref_a_tdata;
  logic [31:0] ref_b_tdata;
  logic [31:0] ref_c_tdata;
  logic ref_a_tvalid;
  logic ref_b_tvalid;
  logic ref_c_tvalid;
  logic [2:0] sat;
  logic sync_slip;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  dpd_path dut (
    .clk_f(clk_f),
    .sync(sync),
    .rst_n(rst_n),
    .in_a_tdata(in_a_tdata),
    .in_a_tvalid(in_a_tvalid),
    .in_a_tready(in_a_tready),
    .in_b_tdata(in_b_tdata),
    .in_b_tvalid(in_b_tvalid),
    .in_b_tready(in_b_tready),
    .in_c_tdata(in_c_tdata),
    .in_c_tvalid(in_c_tvalid),
    .in_c_tready(in_c_tready),
    .out_a_tdata(out_a_tdata),
    .out_a_tvalid(out_a_tvalid),
    .out_b_tdata(out_b_tdata),
    .out_b_tvalid(out_b_tvalid),
    .out_c_tdata(out_c_tdata),
    .out_c_tvalid(out_c_tvalid),
    .ref_a_tdata(ref_a_tdata),
    .ref_a_tvalid(ref_a_tvalid),
    .ref_b_tdata(ref_b_tdata),
    .ref_b_tvalid(ref_b_tvalid),
    .ref_c_tdata(ref_c_tdata),
    .ref_c_tvalid(ref_c_tvalid),
    .coef_wen(coef_wen),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_commit(coef_commit),
    .out_enable(out_enable),
    .sat(sat),
    .sync_slip(sync_slip),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [151:0] stimulus [0:MaxCycles];
  logic [127:0] golden [0:MaxCycles];

  logic [2:0][31:0] out_data;
  logic [2:0][31:0] ref_data;
  logic [2:0] out_valid;
  logic [2:0] ref_valid;
  logic [2:0] ready;

  assign out_data = {out_c_tdata, out_b_tdata, out_a_tdata};
  assign ref_data = {ref_c_tdata, ref_b_tdata, ref_a_tdata};
  assign out_valid = {out_c_tvalid, out_b_tvalid, out_a_tvalid};
  assign ref_valid = {ref_c_tvalid, ref_b_tvalid, ref_a_tvalid};
  assign ready = {in_c_tready, in_b_tready, in_a_tready};

  string test_name;
  real period_ns;
  int cycles;
  int errors = 0;
  int slots_checked = 0;
  int samples_checked = 0;
  int window_cycles = 0;
  int window_samples = 0;

  logic [2:0][31:0] previous_data;
  logic [2:0] previous_valid;
  logic [2:0] previous_sat;
  logic previous_known = 1'b0;

  function automatic string band_name(int band);
    return band == 0 ? "A" : band == 1 ? "B" : "C";
  endfunction

  function automatic void fail(int cycle, string message);
    errors++;
    if (errors <= ErrorLimit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic drive(input logic [151:0] word);
    in_a_tdata = word[31:0];
    in_b_tdata = word[63:32];
    in_c_tdata = word[95:64];
    coef_wdata = word[127:96];
    coef_addr = word[132:128];
    in_a_tvalid = word[136];
    in_b_tvalid = word[137];
    in_c_tvalid = word[138];
    rst_n = word[140];
    sync = word[141];
    out_enable = word[142];
    coef_wen = word[144];
    coef_commit = word[145];
    scan_in = word[151:148];
  endtask

  task automatic check_band(input int cycle, input int band, input logic [127:0] want);
    logic [31:0] data_want;
    logic band_edge;
    int source;

    data_want = want[32 * band +: 32];
    band_edge = band == 0 ? want[EdgeHAt] : want[EdgeQAt];
    source = cycle - Latency;

    // Check output values
    if (want[CheckValidAt + band] && out_valid[band] !== want[ValidAt + band]) begin
      fail(cycle, $sformatf("band %s tvalid expected %0b got %0b (input slot at cycle %0d)",
                            band_name(band), want[ValidAt + band], out_valid[band], source));
    end
    if (want[CheckDataAt + band] && out_data[band] !== data_want) begin
      fail(cycle, $sformatf("band %s tdata expected %08h got %08h (input slot at cycle %0d)",
                            band_name(band), data_want, out_data[band], source));
    end
    if (want[CheckSatAt + band] && sat[band] !== want[SatAt + band]) begin
      fail(cycle, $sformatf("band %s sat expected %0b got %0b (input slot at cycle %0d)",
                            band_name(band), want[SatAt + band], sat[band], source));
    end
    if (band_edge && want[ValidAt + band] && want[CheckDataAt + band]) begin
      samples_checked++;
    end
    if (band_edge && want[CheckValidAt + band]) begin
      slots_checked++;
    end

    // Check the reference tap copy
    if ((want[CheckValidAt + band] && ref_valid[band] !== out_valid[band])
        || ((want[CheckDataAt + band] || (want[CheckValidAt + band] && want[ValidAt + band])) && ref_data[band] !== out_data[band])) begin
      fail(cycle, $sformatf("band %s reference tap %08h/%0b differs from output %08h/%0b",
                            band_name(band), ref_data[band], ref_valid[band], out_data[band], out_valid[band]));
    end

    // Check nothing moves between band clock edges
    if (want[KnownAt] && previous_known && !band_edge
        && (out_data[band] !== previous_data[band] || out_valid[band] !== previous_valid[band]
            || sat[band] !== previous_sat[band])) begin
      fail(cycle, $sformatf("band %s output changed off its band clock edge", band_name(band)));
    end
  endtask

  task automatic check_cycle(input int cycle, input logic [127:0] want);
    for (int band = 0; band < 3; band++) begin
      check_band(cycle, band, want);
    end

    if (want[CheckReadyAt] && ready !== {3{want[ReadyAt]}}) begin
      fail(cycle, $sformatf("tready expected %0b on every band got C%0b B%0b A%0b",
                            want[ReadyAt], ready[2], ready[1], ready[0]));
    end
    if (want[CheckSlipAt] && sync_slip !== want[SlipAt]) begin
      fail(cycle, $sformatf("sync_slip expected %0b got %0b", want[SlipAt], sync_slip));
    end

    // Count output samples for the throughput figure
    if (want[WindowAt]) begin
      window_cycles++;
      window_samples += int'(want[EdgeHAt] && out_valid[0]) + int'(want[EdgeQAt] && out_valid[1])
                        + int'(want[EdgeQAt] && out_valid[2]);
    end

    previous_data = out_data;
    previous_valid = out_valid;
    previous_sat = sat;
    previous_known = want[KnownAt];
  endtask

  task automatic load_run(output string problem);
    problem = "";

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      problem = "no +test given";
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      problem = "no +period_ns given";
      return;
    end

    // Load the vectors
    stimulus[0] = '0;
    golden[0] = '0;
    $readmemh($sformatf("tests/cases/path_%s_stim.hex", test_name), stimulus);
    $readmemh($sformatf("tests/cases/path_%s_golden.hex", test_name), golden);
    cycles = int'(stimulus[0][31:0]);
    if (stimulus[0][63:48] !== Magic || golden[0] !== {{64{1'b0}}, stimulus[0][63:0]}
        || cycles < 1 || cycles > MaxCycles) begin
      problem = $sformatf("vectors for test %s are missing or do not match", test_name);
    end
  endtask

  task automatic run_cycles();
    $display("dpd_path_tb: test %s, %0d clk_f cycles at %0.6f ns, vectors for MEMORY_DEPTH %0d",
             test_name, cycles, period_ns, stimulus[0][35:32]);

    // Start clk_f and the watchdog
    drive(stimulus[1]);
    fork
      forever #(period_ns / 2.0 * 1ns) clk_f = ~clk_f;
      begin
        #((cycles + 100) * period_ns * 1ns);
        $display("BENCH FAIL watchdog expired");
        $finish;
      end
    join_none

    // Check each cycle, then drive the next inputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_f);
      #(period_ns / 8.0 * 1ns);
      check_cycle(cycle, golden[cycle + 1]);
      if (cycle + 1 < cycles) begin
        drive(stimulus[cycle + 2]);
      end
      if (errors > ErrorLimit) begin
        break;
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("cycle %0d: %0d slots and %0d samples checked, %0d errors",
                 cycle + 1, slots_checked, samples_checked, errors);
      end
    end
  endtask

  task automatic report();
    real msps;

    $display("%0d slots and %0d output samples checked", slots_checked, samples_checked);
    if (window_cycles > 0) begin
      if (window_cycles % 4 != 0) begin
        fail(cycles, "throughput window is not a whole number of clk_q cycles");
      end
      msps = real'(window_samples) * 1228.8 / real'(window_cycles);
      $display("%0d output samples in %0d clk_q cycles", window_samples, window_cycles / 4);
      $display("FIGURE throughput_msps %0.1f", msps);
    end
    if (errors > 0) begin
      $display("BENCH FAIL test %s: %0d mismatches", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  initial begin
    string problem;

    load_run(problem);
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
    end else begin
      run_cycles();
      report();
    end
    $finish;
  end

endmodule

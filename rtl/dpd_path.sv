// Antenna path partition

module dpd_path
  import dpd_pkg::*;
(
  input  logic [31:0] in_a_tdata,
  input  logic        in_a_tvalid,
  output logic        in_a_tready,
  input  logic [31:0] in_b_tdata,
  input  logic        in_b_tvalid,
  output logic        in_b_tready,
  input  logic [31:0] in_c_tdata,
  input  logic        in_c_tvalid,
  output logic        in_c_tready,
  output logic [31:0] out_a_tdata,
  output logic        out_a_tvalid,
  output logic [31:0] out_b_tdata,
  output logic        out_b_tvalid,
  output logic [31:0] out_c_tdata,
  output logic        out_c_tvalid,
  input  logic        clk_f,
  input  logic        sync,
  input  logic        rst_n,
  output logic [31:0] ref_a_tdata,
  output logic        ref_a_tvalid,
  output logic [31:0] ref_b_tdata,
  output logic        ref_b_tvalid,
  output logic [31:0] ref_c_tdata,
  output logic        ref_c_tvalid,
  input  logic        coef_wen,
  input  logic [4:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  input  logic        coef_commit,
  input  logic        out_enable,
  output logic [2:0]  sat,
  output logic        sync_slip,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int FAST_TAPS = 8 + MEMORY_DEPTH;
  localparam int SLOW_TAPS = 4 + MEMORY_DEPTH;

  logic                                    clk_fg;
  logic                                    clk_h;
  logic                                    clk_q;
  logic [1:0]                              phase;
  logic [1:0]                              cycle;
  logic                                    quarter_edge;
  logic                                    rst_n_q;
  logic                                    rst_n_last;
  logic                                    first_edge;
  logic                                    enable;
  logic [FAST_TAPS-1:0][31:0]              sample_a;
  logic [SLOW_TAPS-1:0][31:0]              sample_b;
  logic [SLOW_TAPS-1:0][31:0]              sample_c;
  logic                                    accepted_a;
  logic                                    accepted_b;
  logic                                    accepted_c;
  logic [MEMORY_DEPTH+3:0][15:0]           envelope_a;
  logic [MEMORY_DEPTH+1:0][15:0]           envelope_b;
  logic [MEMORY_DEPTH+1:0][15:0]           envelope_c;
  logic [15:0]                             a_to_slow;
  logic [15:0]                             b_to_fast;
  logic [15:0]                             c_to_fast;
  logic [2:0][COEF_WORDS-1:0][31:0]        coef;
  logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain_a;
  logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain_b;
  logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain_c;
  logic [32:0]                             word_a;
  logic [32:0]                             word_b;
  logic [32:0]                             word_c;

  // Clocks
  clock_divider u_divider (
    .clk_f     (clk_f),
    .sync      (sync),
    .test_mode (test_mode),
    .clk_fg    (clk_fg),
    .clk_h     (clk_h),
    .clk_q     (clk_q),
    .phase     (phase),
    .sync_slip (sync_slip)
  );

  // Number the clk_f edges of a clk_q period, 0 on the clk_q edge itself. The count
  // runs two ahead of phase, because phase is one edge old and this register adds one.
  // Like the divider count, it has no reset.
  always_ff @(posedge clk_fg) cycle <= phase + 2'd2;

  // Mark the clk_h edges that are also clk_q edges
  assign quarter_edge = ~cycle[1];

  // First reset register, also every tready
  always_ff @(posedge clk_q) rst_n_q <= rst_n;

  assign in_a_tready = rst_n_q;
  assign in_b_tready = rst_n_q;
  assign in_c_tready = rst_n_q;

  // The band-A output registers read rst_n only on clk_q edges, and their path from
  // rst_n is timed as a multicycle path over the whole clk_q period. Check that rst_n
  // changes only just after a clk_q edge. The first edge is left out, because a bench
  // may start every register at one.
  always_ff @(posedge clk_fg) begin
    rst_n_last <= rst_n;
    first_edge <= 1'b0;
    if (!first_edge && cycle != 2'd1) begin
      assert (rst_n == rst_n_last);
    end
  end

  // Register the output enable
  always_ff @(posedge clk_q) enable <= rst_n_q & out_enable;

  // Every band follows one schedule from its input edge t. The envelope enters its band
  // register at t+4 and the resampled envelopes at t+8. The gain unit registers its first
  // operands at t+9 on band A and t+8 on bands B and C, the MAC engine at t+16, and the
  // result enters the output delay at t+24.

  // Input stages
  path_input_stage #(.DEPTH(FAST_TAPS)) u_input_a (
    .clk      (clk_h),
    .ready    (rst_n_q),
    .tdata    (in_a_tdata),
    .tvalid   (in_a_tvalid),
    .history  (sample_a),
    .accepted (accepted_a)
  );

  path_input_stage #(.DEPTH(SLOW_TAPS)) u_input_b (
    .clk      (clk_q),
    .ready    (rst_n_q),
    .tdata    (in_b_tdata),
    .tvalid   (in_b_tvalid),
    .history  (sample_b),
    .accepted (accepted_b)
  );

  path_input_stage #(.DEPTH(SLOW_TAPS)) u_input_c (
    .clk      (clk_q),
    .ready    (rst_n_q),
    .tdata    (in_c_tdata),
    .tvalid   (in_c_tvalid),
    .history  (sample_c),
    .accepted (accepted_c)
  );

  // Envelopes
  path_envelope #(.DEPTH(MEMORY_DEPTH + 4)) u_envelope_a (
    .clk_fg    (clk_fg),
    .clk_band  (clk_h),
    .odd_cycle (cycle[0]),
    .sample    (sample_a[0]),
    .history   (envelope_a)
  );

  path_envelope #(.DEPTH(MEMORY_DEPTH + 2)) u_envelope_b (
    .clk_fg    (clk_fg),
    .clk_band  (clk_q),
    .odd_cycle (cycle[0]),
    .sample    (sample_b[0]),
    .history   (envelope_b)
  );

  path_envelope #(.DEPTH(MEMORY_DEPTH + 2)) u_envelope_c (
    .clk_fg    (clk_fg),
    .clk_band  (clk_q),
    .odd_cycle (cycle[0]),
    .sample    (sample_c[0]),
    .history   (envelope_c)
  );

  path_resampler u_resampler (
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .quarter_edge (quarter_edge),
    .a_recent     (envelope_a[0]),
    .a_centre     (envelope_a[1]),
    .a_earlier    (envelope_a[2]),
    .b_recent     (envelope_b[0]),
    .b_earlier    (envelope_b[1]),
    .c_recent     (envelope_c[0]),
    .c_earlier    (envelope_c[1]),
    .a_to_slow    (a_to_slow),
    .b_to_fast    (b_to_fast),
    .c_to_fast    (c_to_fast)
  );

  // Coefficients
  path_coef_bank u_coef_bank (
    .clk_q       (clk_q),
    .clk_fg      (clk_fg),
    .rst_n_q     (rst_n_q),
    .cycle       (cycle),
    .coef_wen    (coef_wen),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_commit (coef_commit),
    .active      (coef)
  );

  // Gain units
  path_gain_unit #(.SLOTS(2)) u_gain_a (
    .clk          (clk_fg),
    .cycle        (cycle),
    .envelope     (envelope_a[MEMORY_DEPTH+3:2]),
    .other_first  (b_to_fast),
    .other_second (c_to_fast),
    .coef         (coef[0]),
    .gain         (gain_a)
  );

  path_gain_unit #(.SLOTS(4)) u_gain_b (
    .clk          (clk_fg),
    .cycle        (cycle),
    .envelope     (envelope_b[MEMORY_DEPTH+1:0]),
    .other_first  (a_to_slow),
    .other_second (envelope_c[1:0]),
    .coef         (coef[1]),
    .gain         (gain_b)
  );

  path_gain_unit #(.SLOTS(4)) u_gain_c (
    .clk          (clk_fg),
    .cycle        (cycle),
    .envelope     (envelope_c[MEMORY_DEPTH+1:0]),
    .other_first  (a_to_slow),
    .other_second (envelope_b[1:0]),
    .coef         (coef[2]),
    .gain         (gain_c)
  );

  // MAC engines
  path_mac_engine #(.SLOTS(2)) u_mac_a (
    .clk    (clk_fg),
    .clk_h  (clk_h),
    .cycle  (cycle),
    .sample (sample_a[MEMORY_DEPTH+7:7]),
    .gain   (gain_a),
    .word   (word_a)
  );

  path_mac_engine #(.SLOTS(4)) u_mac_b (
    .clk    (clk_fg),
    .clk_h  (clk_h),
    .cycle  (cycle),
    .sample (sample_b[MEMORY_DEPTH+3:3]),
    .gain   (gain_b),
    .word   (word_b)
  );

  path_mac_engine #(.SLOTS(4)) u_mac_c (
    .clk    (clk_fg),
    .clk_h  (clk_h),
    .cycle  (cycle),
    .sample (sample_c[MEMORY_DEPTH+3:3]),
    .gain   (gain_c),
    .word   (word_c)
  );

  // Output stages
  path_output_stage #(.DELAY(8), .VALID_DELAY(19)) u_output_a (
    .clk          (clk_h),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .quarter_edge (quarter_edge),
    .enable       (enable),
    .accepted     (accepted_a),
    .word         (word_a),
    .out_tdata    (out_a_tdata),
    .out_tvalid   (out_a_tvalid),
    .ref_tdata    (ref_a_tdata),
    .ref_tvalid   (ref_a_tvalid),
    .sat          (sat[0])
  );

  path_output_stage #(.DELAY(4), .VALID_DELAY(9)) u_output_b (
    .clk          (clk_q),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .quarter_edge (1'b1),
    .enable       (enable),
    .accepted     (accepted_b),
    .word         (word_b),
    .out_tdata    (out_b_tdata),
    .out_tvalid   (out_b_tvalid),
    .ref_tdata    (ref_b_tdata),
    .ref_tvalid   (ref_b_tvalid),
    .sat          (sat[1])
  );

  path_output_stage #(.DELAY(4), .VALID_DELAY(9)) u_output_c (
    .clk          (clk_q),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .quarter_edge (1'b1),
    .enable       (enable),
    .accepted     (accepted_c),
    .word         (word_c),
    .out_tdata    (out_c_tdata),
    .out_tvalid   (out_c_tvalid),
    .ref_tdata    (ref_c_tdata),
    .ref_tvalid   (ref_c_tvalid),
    .sat          (sat[2])
  );

  // Chains are stitched in the flow
  assign scan_out = 4'd0;

endmodule

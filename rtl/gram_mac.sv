// Gram multiply-accumulate unit

module gram_mac #(
  parameter int DEPTH = 1,
  parameter int UNIT = 0
) (
  input  logic               clk_h,
  input  logic               clk_q,
  input  logic               rst_n_q,
  input  logic               load,
  input  logic [1:0]         load_band,
  input  logic               load_valid,
  input  logic               load_first,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [16:0] phi1_re,
  input  logic signed [16:0] phi1_im,
  input  logic signed [17:0] phi2_re,
  input  logic signed [17:0] phi2_im,
  input  logic signed [16:0] cross1_re,
  input  logic signed [16:0] cross1_im,
  input  logic signed [16:0] cross2_re,
  input  logic signed [16:0] cross2_im,
  input  logic signed [15:0] r_re,
  input  logic signed [15:0] r_im,
  output logic               read_enable,
  output logic [6:0]         read_address,
  output logic [1:0]         read_pair,
  output logic [1:0]         data_pair,
  input  logic [47:0]        read_re,
  input  logic [47:0]        read_im,
  output logic               write_enable,
  output logic [6:0]         write_address,
  output logic [1:0]         write_pair,
  output logic [63:0]        write_re,
  output logic [63:0]        write_im
);

  localparam int K = 3 * DEPTH + 2;
  localparam int ENTRIES = K * (K + 3) / 2;

  // Basis of the sample being accumulated
  logic               loading;
  logic               valid;
  logic               first;
  logic signed [15:0] basis_x_re;
  logic signed [15:0] basis_x_im;
  logic signed [16:0] basis_phi1_re;
  logic signed [16:0] basis_phi1_im;
  logic signed [17:0] basis_phi2_re;
  logic signed [17:0] basis_phi2_im;
  logic signed [16:0] basis_cross1_re;
  logic signed [16:0] basis_cross1_im;
  logic signed [16:0] basis_cross2_re;
  logic signed [16:0] basis_cross2_im;
  logic signed [15:0] basis_r_re;
  logic signed [15:0] basis_r_im;
  logic signed [17:0] basis_re [K];
  logic signed [17:0] basis_im [K];

  assign loading = load && (DEPTH == 1 || load_band == 2'(UNIT));

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      valid <= 1'b0;
    end else if (loading) begin
      valid <= load_valid;
    end
  end

  always_ff @(posedge clk_q) begin
    if (loading) begin
      first <= load_first;
      basis_x_re <= x_re;
      basis_x_im <= x_im;
      basis_phi1_re <= phi1_re;
      basis_phi1_im <= phi1_im;
      basis_phi2_re <= phi2_re;
      basis_phi2_im <= phi2_im;
      basis_cross1_re <= cross1_re;
      basis_cross1_im <= cross1_im;
      basis_cross2_re <= cross2_re;
      basis_cross2_im <= cross2_im;
      basis_r_re <= r_re;
      basis_r_im <= r_im;
    end
  end

  assign basis_re[0] = 18'(basis_x_re);
  assign basis_im[0] = 18'(basis_x_im);
  assign basis_re[1] = 18'(basis_phi1_re);
  assign basis_im[1] = 18'(basis_phi1_im);
  assign basis_re[2] = basis_phi2_re;
  assign basis_im[2] = basis_phi2_im;
  assign basis_re[K-2] = 18'(basis_cross1_re);
  assign basis_im[K-2] = 18'(basis_cross1_im);
  assign basis_re[K-1] = 18'(basis_cross2_re);
  assign basis_im[K-1] = 18'(basis_cross2_im);

  if (DEPTH == 2) begin : delayed
    // Previous sample terms, zero before the first sample
    logic signed [15:0] last_x_re;
    logic signed [15:0] last_x_im;
    logic signed [16:0] last_phi1_re;
    logic signed [16:0] last_phi1_im;
    logic signed [17:0] last_phi2_re;
    logic signed [17:0] last_phi2_im;

    always_ff @(posedge clk_q) begin
      if (loading) begin
        last_x_re <= load_first ? 16'sd0 : basis_x_re;
        last_x_im <= load_first ? 16'sd0 : basis_x_im;
        last_phi1_re <= load_first ? 17'sd0 : basis_phi1_re;
        last_phi1_im <= load_first ? 17'sd0 : basis_phi1_im;
        last_phi2_re <= load_first ? 18'sd0 : basis_phi2_re;
        last_phi2_im <= load_first ? 18'sd0 : basis_phi2_im;
      end
    end

    assign basis_re[3] = 18'(last_x_re);
    assign basis_im[3] = 18'(last_x_im);
    assign basis_re[4] = 18'(last_phi1_re);
    assign basis_im[4] = 18'(last_phi1_im);
    assign basis_re[5] = last_phi2_re;
    assign basis_im[5] = last_phi2_im;
  end

  // Entry sequence: R row by row, then p
  // A sync at a new phase can stretch a clk_q cycle to three clk_h cycles, so
  // the sequence must not count on ENTRIES clk_h edges between two loads. A
  // clk_q toggle marks each load, entry 0 is issued in the first clk_h cycle
  // after it, and the sequence then holds after its last entry until the
  // next load.
  logic       load_toggle;
  logic       load_seen;
  logic       fresh;
  logic       active;
  logic       issue;
  logic [2:0] row;
  logic [2:0] column;
  logic       reference;
  logic [6:0] entry;
  logic [2:0] row_now;
  logic [2:0] column_now;
  logic       reference_now;
  logic [6:0] entry_now;

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      load_toggle <= 1'b0;
    end else if (loading) begin
      load_toggle <= !load_toggle;
    end
  end

  always_ff @(posedge clk_h) begin
    if (!rst_n_q) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= load_toggle;
    end
  end

  assign fresh = load_toggle != load_seen;
  assign issue = valid && (fresh || active);
  assign row_now = fresh ? 3'd0 : row;
  assign column_now = fresh ? 3'd0 : column;
  assign reference_now = fresh ? 1'b0 : reference;
  assign entry_now = fresh ? 7'd0 : entry;

  always_ff @(posedge clk_h) begin
    if (!rst_n_q || !valid) begin
      active <= 1'b0;
      row <= 3'd0;
      column <= 3'd0;
      reference <= 1'b0;
      entry <= 7'd0;
    end else if (issue) begin
      active <= entry_now != 7'(ENTRIES - 1);
      entry <= entry_now + 7'd1;
      row <= row_now;
      column <= column_now;
      reference <= reference_now;
      if (reference_now) begin
        row <= row_now + 3'd1;
      end else if (column_now == 3'(K - 1)) begin
        row <= row_now + 3'd1;
        column <= row_now + 3'd1;
        reference <= row_now == 3'(K - 1);
        if (row_now == 3'(K - 1)) begin
          row <= 3'd0;
        end
      end else begin
        column <= column_now + 3'd1;
      end
    end
  end

  // Select the operands and form the pre-sums
  logic signed [17:0] left_re;
  logic signed [17:0] left_im;
  logic signed [17:0] right_re;
  logic signed [17:0] right_im;

  always_comb begin
    left_re = basis_re[row_now];
    left_im = basis_im[row_now];
    if (reference_now) begin
      right_re = 18'(basis_r_re);
      right_im = 18'(basis_r_im);
    end else begin
      right_re = basis_re[column_now];
      right_im = basis_im[column_now];
    end
  end

  // conj(a) b takes three products: k1 = b_re (a_re - a_im),
  // k2 = a_re (b_im - b_re) and k3 = a_im (b_re + b_im),
  // with re = k1 + k3 and im = k1 + k2.
  logic               stage1_valid;
  logic               stage1_first;
  logic [6:0]         stage1_entry;
  logic signed [17:0] stage1_left_re;
  logic signed [17:0] stage1_left_im;
  logic signed [17:0] stage1_right_re;
  logic signed [18:0] stage1_sum1;
  logic signed [18:0] stage1_sum2;
  logic signed [18:0] stage1_sum3;

  always_ff @(posedge clk_h) begin
    if (!rst_n_q) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
    stage1_first <= first;
    stage1_entry <= entry_now;
    stage1_left_re <= left_re;
    stage1_left_im <= left_im;
    stage1_right_re <= right_re;
    stage1_sum1 <= 19'(left_re) - 19'(left_im);
    stage1_sum2 <= 19'(right_im) - 19'(right_re);
    stage1_sum3 <= 19'(right_re) + 19'(right_im);
  end

  // Read the entry while the products form
  assign read_enable = stage1_valid && !stage1_first;
  assign read_address = stage1_entry;

  // Products
  logic               stage2_valid;
  logic               stage2_first;
  logic [6:0]         stage2_entry;
  logic signed [36:0] k1;
  logic signed [36:0] k2;
  logic signed [36:0] k3;

  always_ff @(posedge clk_h) begin
    if (!rst_n_q) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_first <= stage1_first;
    stage2_entry <= stage1_entry;
    k1 <= stage1_sum1 * stage1_right_re;
    k2 <= stage1_sum2 * stage1_left_re;
    k3 <= stage1_sum3 * stage1_left_im;
  end

  // Accumulate. The sums stay below 2^46, so 48 bits are exact and are
  // sign-extended to the 64-bit store word.
  logic signed [47:0] old_re;
  logic signed [47:0] old_im;
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;

  assign old_re = stage2_first ? 48'sd0 : $signed(read_re);
  assign old_im = stage2_first ? 48'sd0 : $signed(read_im);
  assign sum_re = old_re + 48'(k1) + 48'(k3);
  assign sum_im = old_im + 48'(k1) + 48'(k2);

  always_ff @(posedge clk_h) begin
    if (!rst_n_q) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage2_valid;
    end
    write_address <= stage2_entry;
    write_re <= 64'(sum_re);
    write_im <= 64'(sum_im);
  end

  // Store pair of each stage
  if (DEPTH == 1) begin : bands_in_turn
    // One unit serves bands A, B and C in turn, so the band travels with the entry.
    logic [1:0] band;
    logic [1:0] stage1_band;
    logic [1:0] stage2_band;
    logic [1:0] write_band;

    always_ff @(posedge clk_q) begin
      if (loading) begin
        band <= load_band;
      end
    end

    always_ff @(posedge clk_h) begin
      stage1_band <= band;
      stage2_band <= stage1_band;
      write_band <= stage2_band;
    end

    assign read_pair = stage1_band;
    assign data_pair = stage2_band;
    assign write_pair = write_band;
  end else begin : band_per_unit
    assign read_pair = 2'(UNIT);
    assign data_pair = 2'(UNIT);
    assign write_pair = 2'(UNIT);
  end

endmodule

// Gram basis unit

module gram_basis #(
  parameter int DEPTH = 1
) (
  input  logic               clk_q,
  input  logic               rst_n_q,
  input  logic [63:0]        cap_rd_data,
  input  logic               tag_present,
  input  logic               tag_valid,
  input  logic               tag_half,
  input  logic [1:0]         tag_target,
  input  logic [1:0]         tag_shift,
  input  logic               tag_load,
  input  logic [1:0]         tag_band,
  input  logic               tag_first,
  output logic               load,
  output logic [1:0]         load_band,
  output logic               load_valid,
  output logic               load_first,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic signed [16:0] phi1_re,
  output logic signed [16:0] phi1_im,
  output logic signed [17:0] phi2_re,
  output logic signed [17:0] phi2_im,
  output logic signed [16:0] cross1_re,
  output logic signed [16:0] cross1_im,
  output logic signed [16:0] cross2_re,
  output logic signed [16:0] cross2_im,
  output logic signed [15:0] r_re,
  output logic signed [15:0] r_im
);

  localparam logic [1:0] TARGET_X = 2'd0;
  localparam logic [1:0] TARGET_R = 2'd1;
  localparam logic [1:0] TARGET_O1 = 2'd2;
  localparam logic [1:0] TARGET_O2 = 2'd3;

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [15:0]        slot_envelope;
  logic [15:0]        envelope;
  logic [17:0]        cross1_sum;
  logic [17:0]        cross2_sum;
  logic [15:0]        cross1_env;
  logic [15:0]        cross2_env;
  logic [3:0]         step;

  // Pick the sample of the slot
  assign sample_re = tag_half ? cap_rd_data[47:32] : cap_rd_data[15:0];
  assign sample_im = tag_half ? cap_rd_data[63:48] : cap_rd_data[31:16];

  // Round the resampler sums
  assign cross1_env = cross1_sum[17:2] + 16'(cross1_sum[1]);
  assign cross2_env = cross2_sum[17:2] + 16'(cross2_sum[1]);

  // Product operands, one step a cycle
  logic signed [16:0] factor_re;
  logic signed [16:0] factor_im;
  logic [15:0]        scale;

  always_comb begin
    if (step[3]) begin
      factor_re = phi1_re;
      factor_im = phi1_im;
    end else begin
      factor_re = 17'(x_re);
      factor_im = 17'(x_im);
    end
    if (step[1]) begin
      scale = cross1_env;
    end else if (step[2]) begin
      scale = cross2_env;
    end else begin
      scale = envelope;
    end
  end

  // Multipliers
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic [31:0]        power;

  if (DEPTH == 1) begin : shared
    // Envelope and basis products take turns on one multiplier pair.
    logic signed [16:0] left_re;
    logic signed [16:0] left_im;
    logic signed [16:0] right_re;
    logic signed [16:0] right_im;

    assign left_re = (|step) ? factor_re : 17'(sample_re);
    assign left_im = (|step) ? factor_im : 17'(sample_im);
    assign right_re = (|step) ? $signed({1'b0, scale}) : 17'(sample_re);
    assign right_im = (|step) ? $signed({1'b0, scale}) : 17'(sample_im);
    assign product_re = left_re * right_re;
    assign product_im = left_im * right_im;
    assign power = 32'(product_re) + 32'(product_im);
  end else begin : split
    logic signed [31:0] square_re;
    logic signed [31:0] square_im;

    assign square_re = sample_re * sample_re;
    assign square_im = sample_im * sample_im;
    assign power = 32'(square_re) + 32'(square_im);
    assign product_re = factor_re * $signed({1'b0, scale});
    assign product_im = factor_im * $signed({1'b0, scale});
  end

  // Envelope, clamped at 65535
  logic [16:0] power_scaled;

  assign power_scaled = 17'(power >> 15);
  assign slot_envelope = power_scaled[16] ? 16'hffff : power_scaled[15:0];

  // Round the products
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign rounded_re = 18'(product_re >>> 15) + 18'(product_re[14]);
  assign rounded_im = 18'(product_im >>> 15) + 18'(product_im[14]);

  // Take the slot sample, and register its envelope and tags
  logic        late_present;
  logic        late_valid;
  logic [1:0]  late_target;
  logic [1:0]  late_shift;
  logic        late_load;
  logic [1:0]  late_band;
  logic        late_first;
  logic [15:0] late_envelope;

  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      late_present <= 1'b0;
    end else begin
      late_present <= tag_present;
    end
    late_valid <= tag_valid;
    late_target <= tag_target;
    late_shift <= tag_shift;
    late_load <= tag_load;
    late_band <= tag_band;
    late_first <= tag_first;
    late_envelope <= slot_envelope;
    if (tag_present && tag_target == TARGET_X) begin
      x_re <= sample_re;
      x_im <= sample_im;
    end
    if (tag_present && tag_target == TARGET_R) begin
      r_re <= sample_re;
      r_im <= sample_im;
    end
  end

  // Keep the own envelope and sum the resampler taps
  logic [17:0] contribution;

  assign contribution = late_valid ? (18'(late_envelope) << late_shift) : 18'd0;

  always_ff @(posedge clk_q) begin
    if (late_present && late_target == TARGET_X) begin
      envelope <= late_envelope;
    end
    if (late_present && late_target == TARGET_O1) begin
      cross1_sum <= (late_load ? 18'd0 : cross1_sum) + contribution;
    end
    if (late_present && late_target == TARGET_O2) begin
      cross2_sum <= (late_load ? 18'd0 : cross2_sum) + contribution;
    end
  end

  // Product steps after the own envelope
  always_ff @(posedge clk_q) begin
    if (!rst_n_q) begin
      step <= 4'b0000;
    end else begin
      step <= {step[2:0], late_present && late_target == TARGET_X};
    end
  end

  always_ff @(posedge clk_q) begin
    if (late_present && late_target == TARGET_X) begin
      load_valid <= late_valid;
      load_band <= late_band;
      load_first <= late_first;
    end
    if (step[0]) begin
      phi1_re <= rounded_re[16:0];
      phi1_im <= rounded_im[16:0];
    end
    if (step[1]) begin
      cross1_re <= rounded_re[16:0];
      cross1_im <= rounded_im[16:0];
    end
    if (step[2]) begin
      cross2_re <= rounded_re[16:0];
      cross2_im <= rounded_im[16:0];
    end
  end

  // The last product goes straight to the MAC basis
  assign load = step[3];
  assign phi2_re = rounded_re;
  assign phi2_im = rounded_im;

endmodule

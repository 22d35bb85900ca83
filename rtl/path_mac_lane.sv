// Multiply-accumulate lane

module path_mac_lane
  import dpd_pkg::*;
(
  input  logic                                   clk,
  input  logic [MEMORY_DEPTH-1:0][15:0]           sample,
  input  logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain,
  input  logic                                   negate,
  input  logic                                   carry,
  input  logic                                   first,
  output logic [15:0]                            result,
  output logic                                   clamped
);

  logic [35:0] row_sum [MEMORY_DEPTH];
  logic [35:0] row_carry [MEMORY_DEPTH];
  logic [35:0] product_sum;
  logic [35:0] addend;
  logic [35:0] kept_sum;
  logic [35:0] kept_carry;
  logic [35:0] majority;
  logic [35:0] acc_sum;
  logic [35:0] acc_carry;
  logic [35:0] total;

  for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_tap
    logic        [15:0]           sample_held;
    logic signed [GAIN_WIDTH-1:0] gain_held;
    logic        [1:0][35:0]      rows;

    // Register the operands after the select
    always_ff @(posedge clk) begin
      sample_held <= sample[tap];
      gain_held <= gain[tap];
    end

    // Reduce the product to two rows
    assign rows = booth_product(gain_held, sample_held, 1'b1);

    always_ff @(posedge clk) begin
      row_sum[tap] <= rows[0];
      row_carry[tap] <= rows[1];
    end
  end

  // Resolve the rows of every tap and invert a subtracted product
  if (MEMORY_DEPTH == 2) begin : g_two_taps
    assign product_sum = row_sum[0] + row_carry[0] + row_sum[1] + row_carry[1];
  end else begin : g_one_tap
    assign product_sum = row_sum[0] + row_carry[0];
  end

  always_ff @(posedge clk) addend <= negate ? ~product_sum : product_sum;

  // Accumulate in carry-save form. The first product of a sample starts from the rounding
  // half, and the carry input adds the one that completes an inverted product.
  assign kept_sum = first ? 36'd0 : acc_sum;
  assign kept_carry = first ? 36'd4096 : acc_carry;
  assign majority = (kept_sum & kept_carry) | (kept_sum & addend) | (kept_carry & addend);

  always_ff @(posedge clk) begin
    acc_sum <= kept_sum ^ kept_carry ^ addend;
    acc_carry <= {majority[34:0], carry};
  end

  // Resolve the accumulator, then round and saturate
  always_ff @(posedge clk) total <= acc_sum + acc_carry;

  assign clamped = (total[35:28] != 8'h00) && (total[35:28] != 8'hff);
  assign result = clamped ? {total[35], {15{~total[35]}}} : total[28:13];

endmodule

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

  logic signed [24:0] product_low [MEMORY_DEPTH];
  logic signed [24:0] product_high [MEMORY_DEPTH];
  logic        [35:0] product [MEMORY_DEPTH];
  logic        [35:0] product_sum;
  logic        [35:0] addend;
  logic        [35:0] kept_sum;
  logic        [35:0] kept_carry;
  logic        [35:0] majority;
  logic        [35:0] acc_sum;
  logic        [35:0] acc_carry;
  logic        [35:0] total;

  // Form both halves of each product
  for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_tap
    logic signed [15:0]           multiplier;
    logic        [GAIN_WIDTH-1:0] multiplicand;

    assign multiplier = sample[tap];
    assign multiplicand = gain[tap];

    always_ff @(posedge clk) begin
      product_low[tap] <= multiplier * $signed({1'b0, multiplicand[8:0]});
      product_high[tap] <= multiplier * $signed(multiplicand[17:9]);
    end

    // Join the halves
    assign product[tap] = {{2{product_high[tap][24]}}, product_high[tap], 9'd0} + {{11{product_low[tap][24]}}, product_low[tap]};
  end

  // Sum the taps and invert a subtracted product
  if (MEMORY_DEPTH == 2) begin : g_two_taps
    assign product_sum = product[0] + product[1];
  end else begin : g_one_tap
    assign product_sum = product[0];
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

  // Resolve, round and saturate
  assign total = acc_sum + acc_carry;
  assign clamped = (total[35:28] != 8'h00) && (total[35:28] != 8'hff);
  assign result = clamped ? {total[35], {15{~total[35]}}} : total[28:13];

endmodule

// Gain multiply-add step

module path_horner_step #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic        [15:0]      envelope,
  input  logic signed [18:0]      addend,
  output logic signed [20:0]      result
);

  localparam int PRODUCT = WIDTH + 8;

  logic signed [PRODUCT-1:0] product_low;
  logic signed [PRODUCT-1:0] product_high;
  logic signed [35:0]        total;

  // Form both halves of the product
  always_ff @(posedge clk) begin
    product_low <= multiplicand * $signed({1'b0, envelope[7:0]});
    product_high <= multiplicand * $signed({1'b0, envelope[15:8]});
  end

  // Add the addend one cycle later, round and drop 15 bits
  assign total = {{(28 - PRODUCT){product_high[PRODUCT-1]}}, product_high, 8'd0}
               + {{(36 - PRODUCT){product_low[PRODUCT-1]}}, product_low}
               + {{2{addend[18]}}, addend, 15'd0}
               + 36'sd16384;

  always_ff @(posedge clk) result <= total[35:15];

endmodule

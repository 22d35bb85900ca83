// Gain multiply-add step

module path_horner_step
  import dpd_pkg::*;
#(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic        [15:0]      envelope,
  input  logic signed [18:0]      addend,
  output logic signed [20:0]      result
);

  logic signed [WIDTH-1:0] multiplicand_held;
  logic        [15:0]      envelope_held;
  logic signed [18:0]      addend_held;
  logic        [1:0][35:0] rows;
  logic        [35:0]      product_sum;
  logic        [35:0]      product_carry;
  logic        [35:0]      total;

  // Register the operands after the select
  always_ff @(posedge clk) begin
    multiplicand_held <= multiplicand;
    envelope_held <= envelope;
  end

  // Take the addend a cycle before the product rows are ready
  always_ff @(posedge clk) addend_held <= addend;

  // Reduce the product to two rows
  assign rows = booth_product(18'(multiplicand_held), envelope_held, 1'b0);

  always_ff @(posedge clk) begin
    product_sum <= rows[0];
    product_carry <= rows[1];
  end

  // Add the addend, round and drop 15 bits
  assign total = product_sum + product_carry + {{2{addend_held[18]}}, addend_held, 15'd0} + 36'd16384;

  always_ff @(posedge clk) result <= total[35:15];

endmodule

// Envelope unit

module path_envelope
  import dpd_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk_fg,
  input  logic                   clk_band,
  input  logic                   odd_cycle,
  input  logic [31:0]            sample,
  output logic [DEPTH-1:0][15:0] history
);

  logic        [15:0]      operand;
  logic                    operand_in_phase;
  logic        [1:0][35:0] rows;
  logic        [31:0]      square_sum;
  logic        [31:0]      square_carry;
  logic                    square_in_phase;
  logic        [30:0]      first_square;
  logic        [31:0]      total;

  // Take I on odd cycles and Q on even cycles
  always_ff @(posedge clk_fg) begin
    operand <= odd_cycle ? sample[15:0] : sample[31:16];
    operand_in_phase <= odd_cycle;
  end

  // Reduce the square to two rows
  assign rows = booth_product(18'($signed(operand)), operand, 1'b1);

  always_ff @(posedge clk_fg) begin
    square_sum <= rows[0][31:0];
    square_carry <= rows[1][31:0];
    square_in_phase <= operand_in_phase;
  end

  // Keep the I square and add it to the Q square
  assign total = square_sum + square_carry + (square_in_phase ? 32'd0 : {1'b0, first_square});

  always_ff @(posedge clk_fg) first_square <= total[30:0];

  // Clamp the envelope into the band register, one clk_f cycle after the Q square
  always_ff @(posedge clk_band) begin
    history[0] <= total[31] ? 16'hffff : total[30:15];
    for (int tap = 1; tap < DEPTH; tap++) begin
      history[tap] <= history[tap-1];
    end
  end

endmodule

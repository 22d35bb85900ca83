// Envelope unit

module path_envelope #(
  parameter int DEPTH = 4
) (
  input  logic                   clk_fg,
  input  logic                   clk_band,
  input  logic                   odd_cycle,
  input  logic [31:0]            sample,
  output logic [DEPTH-1:0][15:0] history
);

  logic signed [15:0] operand;
  logic signed [24:0] square_low;
  logic signed [24:0] square_high;
  logic        [31:0] square;
  logic        [30:0] first_square;
  logic        [31:0] total;
  logic        [15:0] envelope;

  // Square I on odd cycles and Q on even cycles
  assign operand = odd_cycle ? sample[15:0] : sample[31:16];

  always_ff @(posedge clk_fg) begin
    square_low <= operand * $signed({1'b0, operand[7:0]});
    square_high <= operand * $signed(operand[15:8]);
  end

  assign square = {square_high[23:0], 8'd0} + {{7{square_low[24]}}, square_low};

  always_ff @(posedge clk_fg) first_square <= square[30:0];

  // Sum, shift and clamp
  assign total = square + {1'b0, first_square};

  always_ff @(posedge clk_fg) envelope <= total[31] ? 16'hffff : total[30:15];

  // Hold each envelope for its slot
  always_ff @(posedge clk_band) begin
    history[0] <= envelope;
    for (int tap = 1; tap < DEPTH; tap++) begin
      history[tap] <= history[tap-1];
    end
  end

endmodule

// Datapath package

package dpd_pkg;

  // Self-term taps, 1 or 2
  localparam int MEMORY_DEPTH = 1;

  // Gain format, s18 with 13 fraction bits
  localparam int GAIN_WIDTH = 18;

  // Coefficient words per band and their addresses
  localparam int COEF_WORDS = 8;
  localparam int C1_0 = 0;
  localparam int C3_0 = 1;
  localparam int C5_0 = 2;
  localparam int C1_1 = 3;
  localparam int C3_1 = 4;
  localparam int C5_1 = 5;
  localparam int D_1 = 6;
  localparam int D_2 = 7;

  // Add three rows without carry propagation
  function automatic logic [1:0][35:0] compress(logic [35:0] first, logic [35:0] second, logic [35:0] third);
    logic [35:0] majority;

    majority = (first & second) | (first & third) | (second & third);
    return {{majority[34:0], 1'b0}, first ^ second ^ third};
  endfunction

  // Form the radix-4 Booth rows of a product and reduce them to carry-save form. The
  // multiplier is taken as signed when multiplier_signed is set and as unsigned otherwise,
  // and the two rows add to the product modulo 2^36.
  function automatic logic [1:0][35:0] booth_product(logic signed [17:0] multiplicand, logic [15:0] multiplier,
                                                     logic multiplier_signed);
    logic [18:0]           window;
    logic [35:0]           extended;
    logic [35:0]           selected;
    logic [8:0][35:0]      row;
    logic [5:0][35:0]      first_level;
    logic [3:0][35:0]      second_level;
    logic [2:0][35:0]      third_level;
    logic [2:0]            code;
    logic                  negative;

    window = {{2{multiplier_signed & multiplier[15]}}, multiplier, 1'b0};
    extended = 36'(multiplicand);
    row = '0;

    // Select each digit's multiple. The one that completes a negated row sits in the
    // empty low bits of the next row, and the last digit is never negative.
    for (int digit = 0; digit < 9; digit++) begin
      code = window[2 * digit +: 3];
      negative = code[2] & ~(code[1] & code[0]);
      if (code[1] ^ code[0]) begin
        selected = extended;
      end else if (code == 3'b100 || code == 3'b011) begin
        selected = extended << 1;
      end else begin
        selected = 36'd0;
      end
      row[digit] = row[digit] | ((negative ? ~selected : selected) << (2 * digit));
      if (digit < 8) begin
        row[digit + 1] = row[digit + 1] | (36'(negative) << (2 * digit));
      end
    end

    // Reduce nine rows to two
    first_level[1:0] = compress(row[0], row[1], row[2]);
    first_level[3:2] = compress(row[3], row[4], row[5]);
    first_level[5:4] = compress(row[6], row[7], row[8]);
    second_level[1:0] = compress(first_level[0], first_level[1], first_level[2]);
    second_level[3:2] = compress(first_level[3], first_level[4], first_level[5]);
    third_level[1:0] = compress(second_level[0], second_level[1], second_level[2]);
    third_level[2] = second_level[3];
    return compress(third_level[0], third_level[1], third_level[2]);
  endfunction

endpackage

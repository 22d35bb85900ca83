// Gain unit

module path_gain_unit
  import dpd_pkg::*;
#(
  parameter int SLOTS = 2,
  localparam int WINDOW = SLOTS == 2 ? MEMORY_DEPTH + 1 : MEMORY_DEPTH
) (
  input  logic                                 clk,
  input  logic [1:0]                           cycle,
  input  logic [WINDOW-1:0][15:0]              envelope,
  input  logic [15:0]                          other_first,
  input  logic [15:0]                          other_second,
  input  logic [COEF_WORDS-1:0][31:0]          coef,
  output logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain
);

  logic signed [20:0] cross_first;
  logic signed [20:0] cross_second;
  logic signed [18:0] offset;
  logic signed [18:0] final_addend [MEMORY_DEPTH];

  // Take one part of a complex word
  function automatic logic signed [15:0] pick(logic [31:0] word, logic imaginary);
    return imaginary ? word[31:16] : word[15:0];
  endfunction

  // Clamp to the gain range
  function automatic logic signed [17:0] saturate(logic signed [20:0] value);
    if (value[20:17] == 4'b0000 || value[20:17] == 4'b1111) begin
      return value[17:0];
    end
    return {value[20], {17{~value[20]}}};
  endfunction

  // Cross-band terms
  if (SLOTS == 2) begin : g_fast_cross
    path_horner_step #(.WIDTH(16)) u_cross_first (
      .clk          (clk),
      .multiplicand (pick(coef[D_1], ~cycle[0])),
      .envelope     (other_first),
      .addend       (19'sd0),
      .result       (cross_first)
    );

    path_horner_step #(.WIDTH(16)) u_cross_second (
      .clk          (clk),
      .multiplicand (pick(coef[D_2], ~cycle[0])),
      .envelope     (other_second),
      .addend       (19'sd0),
      .result       (cross_second)
    );
  end else begin : g_slow_cross
    logic signed [20:0] cross_product;
    logic signed [20:0] cross_held;

    // One multiplier takes d2 on cycles 3 and 0 and d1 on cycles 1 and 2, so the
    // second envelope is read two cycles ahead of the first.
    path_horner_step #(.WIDTH(16)) u_cross (
      .clk          (clk),
      .multiplicand (pick((cycle[1] ^ cycle[0]) ? coef[D_1] : coef[D_2], ~cycle[0])),
      .envelope     ((cycle[1] ^ cycle[0]) ? other_first : other_second),
      .addend       (19'sd0),
      .result       (cross_product)
    );

    // Hold the d2 terms until the d1 terms arrive
    always_ff @(posedge clk) begin
      cross_held <= cross_product;
      cross_second <= cross_held;
    end

    assign cross_first = cross_product;
  end

  // Add c1 to both cross terms
  always_ff @(posedge clk) begin
    offset <= 19'(pick(coef[C1_0], ~cycle[0])) + 19'($signed(cross_first[16:0])) + 19'($signed(cross_second[16:0]));
  end

  // Final addend of each tap
  assign final_addend[0] = offset;

  if (MEMORY_DEPTH == 2) begin : g_tap1_addend
    assign final_addend[1] = 19'(pick(coef[C1_1], cycle[0]));
  end

  // Horner steps, real part first
  for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_tap
    localparam int C5 = tap == 0 ? C5_0 : C5_1;
    localparam int C3 = tap == 0 ? C3_0 : C3_1;

    logic signed [18:0] c3_part;

    assign c3_part = 19'(pick(coef[C3], cycle[0]));

    if (SLOTS == 2) begin : g_fast
      logic signed [20:0] inner;
      logic signed [20:0] outer;

      path_horner_step #(.WIDTH(16)) u_inner (
        .clk          (clk),
        .multiplicand (pick(coef[C5], ~cycle[0])),
        .envelope     (envelope[tap]),
        .addend       (c3_part),
        .result       (inner)
      );

      path_horner_step u_outer (
        .clk          (clk),
        .multiplicand (inner[17:0]),
        .envelope     (envelope[tap+1]),
        .addend       (final_addend[tap]),
        .result       (outer)
      );

      always_ff @(posedge clk) gain[tap] <= saturate(outer);
    end else begin : g_slow
      logic signed [17:0] c5_part;
      logic signed [20:0] step;

      assign c5_part = 18'(pick(coef[C5], ~cycle[0]));

      // Band B and C use one step twice per part, first on c5 and c3 and then
      // on the inner result and the final addend.
      path_horner_step u_step (
        .clk          (clk),
        .multiplicand ((cycle[1] ~^ cycle[0]) ? step[17:0] : c5_part),
        .envelope     (envelope[tap]),
        .addend       (cycle[1] ? c3_part : final_addend[tap]),
        .result       (step)
      );

      always_ff @(posedge clk) gain[tap] <= saturate(step);
    end
  end

endmodule

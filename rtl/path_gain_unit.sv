// Gain unit

module path_gain_unit
  import dpd_pkg::*;
#(
  parameter int SLOTS = 2,
  localparam int WINDOW = MEMORY_DEPTH + 2,
  localparam int CROSS = SLOTS == 2 ? 1 : 2
) (
  input  logic                                    clk,
  input  logic [1:0]                              cycle,
  input  logic [WINDOW-1:0][15:0]                 envelope,
  input  logic [15:0]                             other_first,
  input  logic [CROSS-1:0][15:0]                  other_second,
  input  logic [COEF_WORDS-1:0][31:0]             coef,
  output logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain
);

  logic signed [20:0] cross_first;
  logic signed [20:0] cross_second;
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

  if (SLOTS == 2) begin : g_fast
    logic signed [18:0] offset;

    // Cross-band terms, real part first. The first one takes c1 as its addend, which
    // the rounding leaves exact.
    path_horner_step #(.WIDTH(16)) u_cross_first (
      .clk          (clk),
      .multiplicand (pick(coef[D_1], ~cycle[0])),
      .envelope     (other_first),
      .addend       (19'(pick(coef[C1_0], cycle[0]))),
      .result       (cross_first)
    );

    path_horner_step #(.WIDTH(16)) u_cross_second (
      .clk          (clk),
      .multiplicand (pick(coef[D_2], ~cycle[0])),
      .envelope     (other_second[0]),
      .addend       (19'sd0),
      .result       (cross_second)
    );

    // Add the cross terms
    always_ff @(posedge clk) offset <= 19'(cross_first) + 19'($signed(cross_second[16:0]));

    // The cross terms read their envelope before it moves on, so the offset is ready a
    // cycle ahead of the outer step and waits in the step's addend register
    assign final_addend[0] = offset;

    if (MEMORY_DEPTH == 2) begin : g_tap1_addend
      assign final_addend[1] = 19'(pick(coef[C1_1], ~cycle[0]));
    end

    // Horner steps, real part first
    for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_tap
      localparam int C5 = tap == 0 ? C5_0 : C5_1;
      localparam int C3 = tap == 0 ? C3_0 : C3_1;

      logic signed [20:0] inner;
      logic signed [20:0] outer;

      path_horner_step #(.WIDTH(16)) u_inner (
        .clk          (clk),
        .multiplicand (pick(coef[C5], ~cycle[0])),
        .envelope     (envelope[tap]),
        .addend       (19'(pick(coef[C3], cycle[0]))),
        .result       (inner)
      );

      // The imaginary part starts after the band clock edge, so it reads one tap further
      path_horner_step u_outer (
        .clk          (clk),
        .multiplicand (inner[17:0]),
        .envelope     (cycle[0] ? envelope[tap+2] : envelope[tap+1]),
        .addend       (final_addend[tap]),
        .result       (outer)
      );

      always_ff @(posedge clk) gain[tap] <= saturate(outer);
    end
  end else begin : g_slow
    logic signed [20:0] cross_product;

    // One multiplier takes d2 and d1 in turn, real parts on cycles 0 and 1 and imaginary
    // parts on cycles 2 and 3. The d1 term also takes c1, and the d2 term waits a cycle
    // for it.
    path_horner_step #(.WIDTH(16)) u_cross (
      .clk          (clk),
      .multiplicand (pick(cycle[0] ? coef[D_1] : coef[D_2], cycle[1])),
      .envelope     (cycle[0] ? other_first : cycle[1] ? other_second[1] : other_second[0]),
      .addend       (cycle[0] ? 19'sd0 : 19'(pick(coef[C1_0], ~cycle[1]))),
      .result       (cross_product)
    );

    always_ff @(posedge clk) cross_second <= cross_product;

    assign cross_first = cross_product;

    // Add the cross terms on the way into the step's addend register
    assign final_addend[0] = 19'(cross_first) + 19'($signed(cross_second[16:0]));

    if (MEMORY_DEPTH == 2) begin : g_tap1_addend
      assign final_addend[1] = 19'(pick(coef[C1_1], cycle[1]));
    end

    // Bands B and C use one step twice per part. The real part enters on cycle 0 and
    // returns on cycle 3, the imaginary part enters on cycle 2 and returns on cycle 1,
    // so the envelope is read from three taps.
    for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_tap
      localparam int C5 = tap == 0 ? C5_0 : C5_1;
      localparam int C3 = tap == 0 ? C3_0 : C3_1;

      logic signed [20:0] step;

      path_horner_step u_step (
        .clk          (clk),
        .multiplicand (cycle[0] ? step[17:0] : 18'(pick(coef[C5], cycle[1]))),
        .envelope     (cycle[1] ? envelope[tap+1] : cycle[0] ? envelope[tap+2] : envelope[tap]),
        .addend       (cycle[0] ? 19'(pick(coef[C3], cycle[1])) : final_addend[tap]),
        .result       (step)
      );

      always_ff @(posedge clk) gain[tap] <= saturate(step);
    end
  end

endmodule

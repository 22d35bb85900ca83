// MAC engine

module path_mac_engine
  import dpd_pkg::*;
#(
  parameter int SLOTS = 2
) (
  input  logic                                    clk,
  input  logic                                    clk_h,
  input  logic [1:0]                              cycle,
  input  logic [MEMORY_DEPTH:0][31:0]             sample,
  input  logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] gain,
  output logic [32:0]                             word
);

  if (SLOTS == 2) begin : g_fast
    logic [MEMORY_DEPTH-1:0][15:0] real_sample;
    logic [MEMORY_DEPTH-1:0][15:0] imag_sample;
    logic [15:0]                   real_result;
    logic [15:0]                   imag_result;
    logic                          real_clamped;
    logic                          imag_clamped;

    // The real lane takes xI Gre then -xQ Gim, the imaginary lane xQ Gre then xI Gim.
    // Each sample tap is read across a clk_h edge, so the later read comes from the next tap.
    for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_operand
      assign real_sample[tap] = cycle[0] ? sample[tap+1][31:16] : sample[tap][15:0];
      assign imag_sample[tap] = cycle[0] ? sample[tap+1][15:0] : sample[tap][31:16];
    end

    path_mac_lane u_real (
      .clk     (clk),
      .sample  (real_sample),
      .gain    (gain),
      .negate  (cycle[0]),
      .carry   (~cycle[0]),
      .first   (cycle[0]),
      .result  (real_result),
      .clamped (real_clamped)
    );

    path_mac_lane u_imag (
      .clk     (clk),
      .sample  (imag_sample),
      .gain    (gain),
      .negate  (1'b0),
      .carry   (1'b0),
      .first   (cycle[0]),
      .result  (imag_result),
      .clamped (imag_clamped)
    );

    always_ff @(posedge clk_h) word <= {real_clamped | imag_clamped, imag_result, real_result};
  end else begin : g_slow
    logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] real_gain;
    logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] imag_gain;
    logic [MEMORY_DEPTH-1:0][GAIN_WIDTH-1:0] lane_gain;
    logic [MEMORY_DEPTH-1:0][15:0]           lane_sample;
    logic [15:0]                             result;
    logic                                    clamped;
    logic [16:0]                             real_held;

    // Keep each gain for its second use. Gre arrives for cycle 3 and Gim for cycle 1.
    always_ff @(posedge clk) begin
      if (cycle == 2'd3) begin
        real_gain <= gain;
      end
      if (cycle == 2'd1) begin
        imag_gain <= gain;
      end
    end

    // One lane takes xI Gre, -xQ Gim, xQ Gre and xI Gim on cycles 0, 1, 2 and 3
    for (genvar tap = 0; tap < MEMORY_DEPTH; tap++) begin : g_operand
      assign lane_sample[tap] = cycle == 2'd0 ? sample[tap][15:0]
                              : cycle == 2'd3 ? sample[tap+1][15:0]
                              : sample[tap+1][31:16];

      assign lane_gain[tap] = cycle == 2'd1 ? gain[tap]
                            : cycle == 2'd3 ? imag_gain[tap]
                            : real_gain[tap];
    end

    path_mac_lane u_lane (
      .clk     (clk),
      .sample  (lane_sample),
      .gain    (lane_gain),
      .negate  (cycle == 2'd3),
      .carry   (cycle == 2'd0),
      .first   (cycle[0]),
      .result  (result),
      .clamped (clamped)
    );

    // Hold the real part, which is ready two cycles ahead of the imaginary part
    always_ff @(posedge clk_h) real_held <= {clamped, result};

    assign word = {real_held[16] | clamped, result, real_held[15:0]};
  end

endmodule

// Band output stage

module path_output_stage #(
  parameter int DELAY = 10,
  parameter int VALID_DELAY = 19
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_q,
  input  logic        quarter_edge,
  input  logic        enable,
  input  logic        accepted,
  input  logic [32:0] word,
  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic [31:0] ref_tdata,
  output logic        ref_tvalid,
  output logic        sat
);

  logic [DELAY-1:0][32:0] delayed;
  logic [VALID_DELAY-1:0] valid;
  logic                   leaving;
  logic [31:0]            data;

  // Align the result with the output edge
  always_ff @(posedge clk) begin
    delayed[0] <= word;
    for (int stage = 1; stage < DELAY; stage++) begin
      delayed[stage] <= delayed[stage-1];
    end
  end

  // Carry the valid bits and drop samples in flight at reset
  always_ff @(posedge clk) begin
    valid[0] <= rst_n_q & accepted;
    for (int stage = 1; stage < VALID_DELAY; stage++) begin
      valid[stage] <= rst_n_q & valid[stage-1];
    end
  end

  // Look at the port on a clk_q edge, so that tvalid falls on the edge where the
  // first reset register takes the reset
  assign leaving = (rst_n | ~quarter_edge) & rst_n_q & valid[VALID_DELAY-1];

  // Zero an empty or disabled slot
  assign data = (leaving & enable) ? delayed[DELAY-1][31:0] : 32'd0;

  // Register the port and the reference copy
  always_ff @(posedge clk) begin
    out_tdata <= data;
    out_tvalid <= leaving;
    ref_tdata <= data;
    ref_tvalid <= leaving;
    sat <= leaving & delayed[DELAY-1][32];
  end

endmodule

// Envelope resampler

module path_resampler (
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic        quarter_edge,
  input  logic [15:0] a_recent,
  input  logic [15:0] a_centre,
  input  logic [15:0] a_earlier,
  input  logic [15:0] b_recent,
  input  logic [15:0] b_earlier,
  input  logic [15:0] c_recent,
  input  logic [15:0] c_earlier,
  output logic [15:0] a_to_slow,
  output logic [15:0] b_to_fast,
  output logic [15:0] c_to_fast
);

  logic [17:0] a_sum;
  logic [16:0] b_sum;
  logic [16:0] c_sum;

  // Filter band A around the even slot
  assign a_sum = {2'b00, a_earlier} + {1'b0, a_centre, 1'b0} + {2'b00, a_recent} + 18'd2;

  always_ff @(posedge clk_q) a_to_slow <= a_sum[17:2];

  // Interpolate bands B and C at the odd band-A slots
  assign b_sum = {1'b0, b_recent} + {1'b0, b_earlier} + 17'd1;
  assign c_sum = {1'b0, c_recent} + {1'b0, c_earlier} + 17'd1;

  always_ff @(posedge clk_h) begin
    b_to_fast <= quarter_edge ? b_recent : b_sum[16:1];
    c_to_fast <= quarter_edge ? c_recent : c_sum[16:1];
  end

endmodule

// Saturation and slip pulse capture
module top_flag_capture (
  input  logic       clk_f,
  input  logic       clk_h,
  input  logic [1:0] phase,
  input  logic [7:0] sat_a,
  input  logic [8:0] sync_slip,
  output logic [7:0] sat_a_seen,
  output logic [8:0] slip_seen
);

  logic [7:0] sat_a_held;
  logic [8:0] slip_history [4];

  // Gather band-A flags from one clk_q edge to the next
  // A sync at a new phase can stretch a clk_q cycle to three clk_h cycles,
  // so the flags are gathered until the next clk_q edge rather than over two
  // clk_h edges. The divider's count reads 3 ahead of exactly the clk_f
  // edges that pass clk_q, so the gathering starts again on those.
  always_ff @(posedge clk_h) begin
    sat_a_held <= (phase == 2'd3) ? sat_a : (sat_a_held | sat_a);
  end

  assign sat_a_seen = sat_a_held;

  // Hold slip pulses over the four clk_f cycles of a clk_q cycle
  always_ff @(posedge clk_f) begin
    slip_history[0] <= sync_slip;
    slip_history[1] <= slip_history[0];
    slip_history[2] <= slip_history[1];
    slip_history[3] <= slip_history[2];
  end

  assign slip_seen = slip_history[0] | slip_history[1] | slip_history[2] | slip_history[3];

endmodule
